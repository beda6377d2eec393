eco-02: frozen cells held through routing
=========================================

The ECO was made again with the two fixes of ``eco-01`` (frozen cells locked to the end, new
gates placed at the registers they feed), and ``signoff run signoff/l0c_quad_eco.toml --record``
was run whole on it. The edit adds the same 512 cells, and repair added 59 more.

The frozen check passed, with 571 cells added and none removed, resized or moved. No start cell
changed place, so every SRAM kept its place and orientation::

  PASS  frozen       5 of 5 items passed, 144 s
  PASS  goals        1 of 1 items passed, 0 s

Setup slack is +0.550 ns, now on the new parity tree in front of ``ready_q`` (``tdc_data[30]``
to ``g_board[0].u_input_check.ready_q``). Hold slack is +0.066 ns at the fast corner, on the new
register ``g_board[0].u_input_check.parity_event``, fed from ``tdc_valid[0]`` through one gate.
That is positive, but below the 0.1 ns that the flow keeps at every other register, and flat
timing finds less hold at the TDC inputs than the partition alone, because the partition's
clock arrives after the top's. The script now pads the D input of each new register whose hold
slack is under the flow's margin with one delay cell, up to three.

========================================  ==================  ==================
Figure                                    eco-01              eco-02
========================================  ==================  ==================
Frozen placement                          2 cells moved       0 moved
Setup slack, func slow (ns)               +0.470              +0.550
Hold slack, func fast (ns)                +0.067              +0.066
Cells added                               605                 571
Nets rerouted                             1,005               890
Cell area (um2)                           319,924             319,572
========================================  ==================  ==================

As in ``eco-01``, every check that runs the bench failed, because the bench and model patches
do not exist yet.
