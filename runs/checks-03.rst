checks-03: own checks of the frozen and ECO designs
===================================================

``make own-checks`` was run on the frozen layouts of ``route-04`` with the sign-off reports of
``signoff-06``, and ``make own-checks-eco``, ``make check-floorplan-routed`` and ``make
check-floorplan-eco`` on the ECO layouts of ``eco-04`` with its sign-off reports, all on commit
01aa2b3. Every check passed.

::

   func slow worst setup: 0.598 ns, u_framer.out_data[63]$_DFFE_PP_/Q -> u_framer.out_data[19]$_DFFE_PP_/D
   func fast worst hold: 0.062 ns, u_quad1/g_board[1].u_input_check.head_data[9]$_DFFE_PN0P_/Q -> u_quad1/g_board[1].u_sram.u_macro/A_DIN[9]
   ok    func slow: skew 0.221 ns over 708 register pairs across the boundary, at most 0.300
   ok    the chains hold all 13996 scan flops
   ok    utilization 51.8% of the core less the keep-out, at most 52%
   ok    VDD drop 0.625% (l0c_quad 0.070% + l0c_top 0.555%), at most 3.0%
   ok    VSS drop 0.747% (l0c_quad 0.086% + l0c_top 0.661%), at most 3.0%

For the ECO design::

   func slow worst setup: 0.319 ns, tdc_data[110] -> u_quad0/g_board[3].u_input_check.ready_q$_DFF_PN0_/D
   func fast worst hold: 0.062 ns, u_quad0/g_board[1].u_input_check.head_data[9]$_DFFE_PN0P_/Q -> u_quad0/g_board[1].u_sram.u_macro/A_DIN[9]
   ok    func slow: skew 0.220 ns over 708 register pairs across the boundary, at most 0.300
   ok    the chains hold all 14268 scan flops
   ok    outline of the frozen top kept ((0.0, 0.0, 3146.88, 2097.9))
   note  utilization 52.5% of the core less the keep-out, against 52% at RTL freeze

==================================  ==================  ==================
Check                               Frozen              ECO
==================================  ==================  ==================
Flat setup, slow, func              +0.598 ns           +0.319 ns
Flat hold, fast, func               +0.062 ns           +0.062 ns
Flat setup and hold, shift          +2.659, +0.063 ns   +2.659, +0.065 ns
Skew across the edge, slow          0.221 ns            0.220 ns
Scan flush                          13,996 flops        14,268 flops
Four-state reset                    pass                pass
Utilization                         51.8%               52.5%, outline kept
Channels, keep-out, pins, layers    pass                pass
Summed drop, VDD and VSS            0.63%, 0.75%        0.64%, 0.77%
ECO share                           n/a                 592 of 17,518, 3.38%
==================================  ==================  ==================

The ECO's worst flat setup path runs from a TDC data port through the new parity tree into
``ready_q``. It has 0.319 ns to spare at the slow corner.
