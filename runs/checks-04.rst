checks-04: own checks on the layouts of area-02
===============================================

``make own-checks`` and ``make own-checks-eco`` ran in the build of ``area-02`` and
``signoff-08``, on the frozen layouts of the flow of commit e1755ba and the ECO of commit
8c85374. Flat timing reads both levels' netlists with the project's own extraction, the
frozen design first::

  worst slack (ns)                      all paths          across the boundary
  mode   corner parasitics     setup      hold     setup      hold
  func   slow   extracted      0.388     0.176     1.361     0.619
  func   fast   extracted      2.601     0.059     3.154     0.175
  shift  slow   extracted      2.667     0.329    20.861     0.619
  shift  fast   extracted      2.871     0.082    22.654     0.175
        func slow worst setup: 0.388 ns, u_framer.out_data[63]$_DFFE_PP_/Q -> u_framer.out_data[22]$_DFFE_PP_/D
        func fast worst hold: 0.059 ns, u_quad1/g_board[0].u_input_check.head_data[17]$_DFFE_PN0P_/Q -> u_quad1/g_board[0].u_sram.u_macro/A_DIN[17]

and the ECO design::

  func   slow   extracted      0.378     0.186     0.378     0.622
  func   fast   extracted      2.597     0.066     2.820     0.206
  shift  slow   extracted      2.667     0.282    19.878     0.622
  shift  fast   extracted      2.871     0.074    22.320     0.206
        func slow worst setup: 0.378 ns, tdc_data[460] -> u_quad3/g_board[2].u_input_check.ready_q$_DFF_PN0_/D

Both designs passed every check that needs no top sign-off report:

======================  =====================================  =====================================
Check                   Frozen                                 ECO
======================  =====================================  =====================================
Flat timing             pass, figures above                    pass, figures above
Skew across the edge    144 ps slow, 112 ps fast               143 ps slow, 113 ps fast
Scan flush              2,893 and 13,996 flops on the chains   2,961 and 14,268 flops on the chains
Reset run, four states  RESET X PASS                           RESET X PASS
Utilization             51.1%, at most 52%                     51.9%, outline of the frozen top kept
Channels                10.08 um each                          10.08 um each
Keep-out                no cell, wire or pin                   no cell, wire or pin
Pins                    741 placed, TDC in board order         the same
Partition layers        Metal4 pins, TopMetal1 supply          the same
======================  =====================================  =====================================

The insertion delay of ``clk`` to the top's registers is 1.914 ns at the slow corner and
0.807 ns at the fast one (2.096 and 0.854 ns in release 1.0), and to the partitions' registers
1.869 ns and 0.850 ns.

Not run
-------

The summed drop (``check-ir-share``) and the targets check read the top's sign-off report,
which does not exist for these layouts yet (the tops wait for run ``drcx-02``). The frozen run
printed a summed drop, but from the top's report of an earlier layout in the same build, so
that line is not a result.
