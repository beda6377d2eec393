signoff-01: timing and layout of the routed partition
=====================================================

``signoff run signoff/l0c_quad.toml --only timing,layout`` was run four times on the routed
partition of ``route-01``, three times on the F = 8 netlist while the flow was mended and once
on the F = 12 netlist. Only the timing and layout groups were run, so the verdict is PARTIAL at
best.

The first run failed one item of the electrical check::

  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0],
          scan_in[1], scan_in[2], scan_in[3], scan_in[4]

The flow buffers the ports before global placement, when the ``scan_in`` ports have no loads,
and the scan stitching then joined each port straight to the first scan flop of its chain. The
same path had the worst hold slack of the run, 9 ps at the fast corner from ``scan_in[4]``. The
stitching now puts a buffer of its own on each ``scan_in`` port. In the second run the setup
repair of the tree step had removed one of them again (``scan_in[2]``), so the buffers are now
kept from repair. The third run passed every item, and so did the fourth, on the F = 12
netlist.

===========  ======  ======================  =============  ============  ===========
Run          F       Failed items            Setup (ns)     Hold (ns)     Port skew
                                             slow           fast          (ns)
===========  ======  ======================  =============  ============  ===========
1            8       port_buffers (5 ports)  +0.852         +0.009        not read
2            8       port_buffers (1 port)   +0.712         +0.081        not read
3            8       none                    +1.174         +0.096        not read
4            12      none                    +1.047         +0.070        0.038
===========  ======  ======================  =============  ============  ===========

The fourth run's other figures, at the slow corner unless stated:

==========================  ===============================================
Figure                      Value
==========================  ===============================================
Clock latency (mean)        2.189 ns (0.934 ns fast)
Clock skew                  0.103 ns
Clock slew at registers     52.2 ps at the typical corner, limit 150 ps
Worst setup path            ``tdc_data[67]`` to ``g_board[2].u_input_check.head_data[3]``
Worst hold path (fast)      ``close_frame[1]`` to ``close_frame_q[1]``
Wire length                 926,474 um, no router violations
Power                       21.06 mW, of which clock 5.89 mW
Static drop                 0.06% (0.72 mV), limit 1.0%
==========================  ===============================================

Setup and hold in the shift mode were met with the same hold figure. Nothing that the layout
alone could fix (clock slew, fanout, hold, setup or grid) failed in the last two runs.

Not checked
-----------

The drop was computed with the partition's own TopMetal1 pins as ideal supplies, as sign-off
does for a block. The function, equivalence, crossing, structure, DRC and LVS checks were not
run, and nor was the top. The reports are under ``build/signoff-quad-tl``, which each run
empties.
