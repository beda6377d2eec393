checks-01: own checks on the routed levels
===========================================

The project's own checks were run with ``make own-checks`` on the routed layouts of both
levels (``6_final.def``), copied once at the start of the run, and with ``make
own-checks-fail`` on the bad inputs in ``tests/cases``. The partition layout has 2,893 scan
flops and a die of 762.24 x 1,417.50 um, and the top a die of 3,141.60 x 2,094.12 um. The
flow rebuilt both layouts while the scripts were written, so these figures belong to that
pair of layouts only. The run took about 7 minutes on 4 threads.

Flat timing reads each level's netlist, written from its DEF, links the partition under
``u_quad0`` to ``u_quad3``, and reads each copy's parasitics with ``read_spef -path``. The
parasitics are extracted by the scripts themselves with OpenROAD's ``extract_parasitics``
and the platform's rules, with capacitance 12% above the rules' nominal at the slow corner
and 12% below at the fast corner. Sign-off's own SPEF was not used, since its folder is
emptied by every sign-off run. Clocks are propagated, the top's constraints of each mode are
read, and derates are 5% early and late.

Results
-------

A development run on the placed layouts (estimated parasitics, ideal clocks, no hold repair)
is shown for comparison. Its layouts were older than the routed ones.

=========================================  ====================  ====================
Figure                                     placed (estimate)     routed (checks-01)
=========================================  ====================  ====================
Setup, func, slow (ns)                     -0.023                +0.167
Hold, func, fast (ns)                      -0.241                +0.073
Setup, shift, slow (ns)                    +2.567                +2.678
Hold, shift, fast (ns)                     +0.070                +0.073
Setup across the boundary, func slow (ns)  +0.621                +0.458
Hold across the boundary, func fast (ns)   +0.272                +0.093
Skew across the boundary, slow (ns)        not measured          -0.183 (726 pairs)
Scan flush, partition                      8 chains, 2,580       8 chains, 2,893
Scan flush, top                            every chain lost      8 chains, 13,996
Utilization, core less keep-out            49.5%                 51.9%
=========================================  ====================  ====================

The worst paths of the routed run::

  func slow worst setup: 0.167 ns, u_framer.out_data[62]$_DFFE_PP_/Q -> u_framer.out_data[14]$_DFFE_PP_/D
  func fast worst hold: 0.073 ns, axil_wdata[15] -> u_axil_regs.timeout[15]$_DFFE_PP_/D
  ok    func slow: skew -0.183 ns over 726 register pairs across the boundary, at most 0.300
          u_csr_bridge.csr_clear$_SDFF_PP0_/CLK -> u_quad3/u_csr.clear$_DFF_PN0_/CLK (-0.183 ns)

Mean insertion delay of ``clk`` at the slow corner is 3.340 ns at the top's registers and
3.369 to 3.420 ns in the four partitions, and 1.420 ns against 1.482 to 1.499 ns at the fast
corner. ``reg_clk`` reaches its 128 registers at 3.382 ns (slow) and 1.446 ns (fast).

The first top flush, on the placed top, lost the pattern on all eight chains. The reset
synchronizers and the partition reset stages were on the chains, so shifting through them
fired the asynchronous clears of the core domain. The scan swap now keeps the reset path's
flops and the synchronizers plain and off the chains, and the partition registers its reset
once more inside. The routed top then flushed every chain: seven chains of 1,751 flops and
one of 1,739, through the top's segment and chain k of each partition, with the lockup latch
adding no bit.

The outline that 52% gives, from the routed areas (1,542,842 um2 of standard cells without
fill and decap, 1,726,627 um2 of SRAM), is 3,137.07 x 2,091.38 um (6,560,808 um2). The
routed die is 3,141.60 x 2,094.12 um (6,578,887 um2). The three channels are 10.08 um, the
523.53 um keep-out holds no cell and none of the 661,062 wire and via shapes on Metal1 to
Metal4 (only TopMetal1, TopVia2 and TopMetal2 cross it), the 741 signal pins lie on their
planned edges with the TDC pins in board order, and the partition's abstract has its signal
pins on Metal4, its supply pins on TopMetal1 and no obstruction above TopMetal1. The
four-state run of the RTL top left no control output unknown in the 200 cycles after reset.

Bad inputs
----------

Each check failed on its bad input (``make own-checks-fail``)::

  FAIL  func slow setup: worst -3.333 ns, total -13508.756 ns, 13081 endpoints
  FAIL  func slow: skew 0.412 ns over 10999 register pairs across the boundary, at most 0.300
  FAIL  the chains hold 11 flops, the netlist 16 scan flops
  exit 1, RESET X FAIL: 1230 unknown samples
  FAIL  outline 3300.00 x 1800.00 um is 3:2 within 0.5 um
  FAIL  channel u_quad0 to u_quad1 40.00 um, at most 30
  FAIL  no Metal1 to Metal4 wire or via in the keep-out (4 shapes on 1 nets, first stray_out)
  FAIL  pin link_valid on the south edge, planned north
  FAIL  obstructions on Metal1, TopMetal2, up to TopMetal1
  FAIL  VDD drop 3.300% (l0c_quad 1.400% + l0c_top 1.900%), at most 3.0%
  FAIL  changed instances 910, 5.69% of the partition, under 5%

The skew case is a report written by hand, and the drop and ECO cases are reports in the
form that sign-off writes. The other cases are layouts, a netlist, a constraint and an RTL
unit.

Not checked
-----------

The summed drop (``check-ir-share``) failed because no whole sign-off run of either level has
measured the drop yet. The ECO's changed-instance share (``check-eco-share``) waits for the
ECO and is not part of ``own-checks``. The flat timing was not compared with sign-off's own
extraction. The scan flush simulates the netlists without delays, so shift timing rests on
the flat timing in the shift mode. Skew is judged over the register pairs of the four worst
paths to each endpoint across the boundary, not over every pair. ``scripts/check_floorplan.py``
counts fill cells as placed cells, so it was run on the placed layouts only, and its pin
checks were called on the routed top.
