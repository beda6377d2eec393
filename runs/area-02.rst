area-02: area recovery in the layout
====================================

The RTL stays as frozen at 018579c. Run ``area-01`` showed where release 1.0's cells come
from. In the partition the SRAM tie cells (1,016), the reset and scan enable trees (559 and 560
cells for 2,899 pins each) and the repair of timing-driven placement (1,720) account for more
than the whole excess over 16,000. At the top synthesis alone gives 12,472 cells, so the
estimate of 12,000 cannot be met with the function, and the repair adds 2,858 cells.

Each experiment below was a layout of both levels, or of one on the other's layout, from the
synthesized netlists, on 4 to 8 threads. Figures are those of the flow's final report
(``6_summary.txt``). Its slacks come from the flow's constraints, which leave ``scan_en`` and
``test_mode`` free, so its hold figure can name scan paths that sign-off times otherwise.
Sign-off's own figures for the kept layout are at the end.

What was changed
----------------

* **Tie cells.** Run ``tie-01``: one tie cell holds up to eight pins of one SRAM side within
  40 um. The partition goes from 1,017 to 169 ties, the top from 720 to 364.
* **Scan enable timing.** The flow timed ``scan_en`` and ``test_mode`` as data inputs at the
  functional clock, with 3.5 ns of input delay, because they are left free for hold repair on
  the shift paths. Sign-off holds both constant in every mode it times (0 in ``func``, 1 in
  ``shift``), so no sign-off path starts there. After the tree the partition's worst setup miss
  was ``scan_en`` to the scan enables (-1.58 ns), and repair rebuilt the 2,900-pin tree for
  speed. The flow's branch of the functional constraints now cuts setup from these two ports
  and keeps their hold. The timing views are written without that cut
  (``flow/scripts/view_sdc.py``), so they keep a setup arc on both pins: the partition's slow
  view asks ``scan_en`` to settle 5.3 ns before the clock edge, against 1.2 ns in release 1.0,
  which the 40 ns scan clock allows. The top built on these views came out the same, cell for
  cell and to the picosecond.
* **Floorplan repair.** The stock floorplan step sizes and rebuffers synthesis's netlist for
  setup before any placement. With the reset net unbuffered it saw -31.4 ns on 2,899 ends and
  added 241 buffers in the partition, which placement then replaced. ``REMOVE_ABC_BUFFERS = 1``
  drops the synthesis buffers there instead. The top's floorplan repair had found nothing to
  mend, but the top built with it kept 716 more cells and 0.12 ns less setup (table below), so
  both levels drop the buffers.
* **Top outline.** The outline step takes the die fixed at RTL freeze (3,146.88 x 2,097.90 um,
  ``L0C_DIE_SIZE``) rather than deriving it from the partitions' areas of ``route-03``.
* **Top repair margins.** ``HOLD_SLACK_MARGIN`` 0.12 (0.1 before) and ``SETUP_SLACK_MARGIN``
  0.1 (0 before), chosen from the top runs below.

What was left
-------------

* **Fanout limit.** The constraints keep ``set_max_fanout 8``. Sign-off holds every net on this
  kit to 8, clocks included, and the kit's Liberty gives the same default, so a larger figure
  in the constraints would only let the layout build nets that sign-off fails.
* **TDC port buffers.** Sign-off asks a buffer or pad at each port that switches, at each level
  it judges. The partition is judged alone, so its TDC inputs keep their buffers, and the top's
  TDC ports keep theirs: 1,088 cells in the core, as before.
* **Long nets of the top.** In release 1.0 the drain buses had no repeater at the top, and the
  close broadcast and the register path had at most two in series (run ``area-01``). The kept
  layout has 7 repair cells on the drain nets, 18 on the close broadcast and 25 on the register
  path, so no chain of small buffers was there to replace, and their layers were left to the
  router.
* **Sizing before buffering.** The setup repair after the tree and at global route sizes gates
  first and buffers only where sizing did not meet the target (its logs show the order).

Partition
---------

=====================================================  =======  ==========  ==========
Layout                                                 Cells    Setup (ns)  Hold (ns)
=====================================================  =======  ==========  ==========
release 1.0 (``route-04``)                             17,518   +1.238      +0.066
A: floorplan buffers dropped, placement keeps no       17,530   +1.044      +0.069
repair
B: A and the router's area recovery                    17,575   +1.128      +0.071
C: floorplan buffers dropped, area recovery            17,480   +1.067      +0.090
D: C and no setup from ``scan_en``                     17,381   +1.355      +0.090
E: A, area recovery, no setup from ``scan_en``         17,316   +1.023      +0.077
F: floorplan buffers dropped, no setup from            17,421   +1.650      +0.060
``scan_en``
G: F and an own tree for nets of 256 pins and more     17,328   +1.776      +0.063
H: G with the trees held from repair                   17,524   +1.649      +0.070
**kept: F and shared ties**                            16,493   +1.727      +0.068
kept, with a hold margin of 0.12 ns                    16,756   +1.731      +0.088
=====================================================  =======  ==========  ==========

A placement that keeps none of its timing repair (``GPL_KEEP_OVERFLOW = 0``) saved nothing,
because design repair then built the same trees of ``load_slew`` buffers. The router's own
area recovery (README in ``tools/``, section Area recovery) saved 40 cells against F and cost
0.3 ns of setup, so it was dropped. G rebuilt the reset, scan enable and two broadcast nets as
trees of one buffer for each eight loads grouped by place (415 buffers for 2,899 pins, against
the repair's 496 and 492), but the later repairs shrank the leaf buffers and buffered behind
them again, and the net gain was 93 cells. H held the trees from repair and the clock tree
builder then added 313 leaf buffers, so neither was kept.

A hold margin of 0.12 ns in the partition's flow, as at the top, raised its hold figure by
20 ps and added 263 hold delay cells, 1,052 in the core, a quarter of what the shared ties save.
The partition keeps the margin of 0.1 ns (trade below).

Top
---

================================================================  =======  ==========  ==========
Layout                                                            Cells    Setup (ns)  Hold (ns)
================================================================  =======  ==========  ==========
release 1.0 (``route-04``)                                        16,585   +0.569      +0.085
floorplan buffers dropped, area recovery, die fixed               16,289   +0.409      +0.042
the same, setup margin 0.65                                       16,680   +0.275      +0.009
no area recovery, no setup from ``scan_en``                       16,434   +0.674      +0.024
the same, hold margin 0.15                                        16,121   +0.483      +0.130
the same, hold margin 0.12, setup margin 0.1                      16,282   +0.669      +0.077
the same, hold margin 0.15, setup margin 0.2                      16,282   +0.319      +0.105
shared ties, new partition, setup margin 0.6                      16,865   +0.249      +0.110
shared ties, new partition, setup margin 0.3                      16,259   +0.387      +0.106
kept, but synthesis buffers kept at the floorplan                 16,421   +0.283      +0.102
shared ties, new partition, tree skew bound 0.1 ns                16,198   +0.043      +0.079
**kept: shared ties, new partition, margins 0.12 and 0.1**        15,705   +0.402      +0.108
================================================================  =======  ==========  ==========

The top's worst setup path is the framer's check-sum logic (``u_framer.out_data[63]`` to
``out_data[22]``, 30 gates, mostly ``xnor2_1``) or, in some layouts, the packet buffer's SRAM
read path. Between layouts with the same settings its slack moved by up to 0.27 ns, and a
larger setup margin did not raise it: the repair at global route reads the framer paths about
0.27 ns worse than the routed layout does (+0.129 ns at global route, +0.402 ns routed, in the
kept layout), and the SRAM read paths lose slack after routing. With a margin of 0.3 ns the repair
at global route could not raise the framer paths past +0.135 ns, and sizing there was taken
back as worse. A skew bound on the top's tree
put the SRAMs' clock 0.22 ns after their output registers' and made the read path the worst
(+0.043 ns). In the layout with +0.024 ns of hold the worst path ran from the scan input
``scan_in[0]`` to the scan input of a ``reg_clk`` register. It met the flow's margin at global
route (+0.104 ns) and lost 90 ps in detailed routing. The kept margin of 0.12 ns left +0.108 ns.

The top's synthesis reads the partition's slow view, so a new partition layout also gave a
new top netlist: 12,487 cells against 12,472, with the same function.

Trades against release 1.0
--------------------------

* **Partition hold**, +0.059 ns at sign-off against +0.062 ns (run ``signoff-08``), on a
  register into an SRAM data input as before. The flow's hold margin of 0.1 ns leaves a few ps
  either side of +0.06 ns from one layout to the next. A margin of 0.12 ns gave 20 ps more for
  1,052 more cells in the core, so the 3 ps were traded for area.
* **Top and flat setup**, +0.402 ns in the flow's report, +0.387 ns at sign-off (run
  ``signoff-09``) and +0.388 ns flat, against +0.598 ns.
  The two top layouts above +0.598 ns (+0.674 and +0.669 ns) were built before the shared ties,
  on an earlier partition. With the ties, margins of 0.1, 0.3 and 0.6 ns and a tree skew bound
  gave +0.043 to +0.402 ns, limited by the framer's check-sum logic or the packet buffer's read
  paths. The slack kept is 5% of the period, and the loss 2.8% of it, for 880 fewer cells at
  the top and 4,980 fewer in the core. The ECO top gains instead: +0.321 ns at sign-off
  against +0.208 ns.

Result
------

``make cell-kinds`` on the kept layouts (commit e1755ba)::

  kind                                  l0c_quad     l0c_top  core (4 x l0c_quad + l0c_top)
  Logic from synthesis                    10,271       9,223      50,307
  Logic remapped by repair                    46           0         184
  Registers, plain                             1          10          14
  Registers, scan                          2,893       2,424      13,996
  Lockup latches                               0           1           1
  Clock gates                                  6          26          50
  Clock tree buffers and inverters           495         533       2,513
  Clock delay cells                            0           1           1
  Repair buffers and inverters             2,187       2,193      10,941
  Hold delay cells                           128         196         708
  Port buffers, TDC ports                    136         544       1,088
  Port buffers, other ports                  108         160         592
  Scan chain port buffers                     16           8          72
  Tie cells                                  169         364       1,040
  Antenna diodes, repair                      37          22         170
  placed cells                            16,493      15,705      81,677

The core goes from 86,657 to 81,677 placed cells (-5.7%).

``make repair-sources`` on the same layouts, with the placed counts given as 16,493 and 15,705,
credits the added cells to steps and nets as run ``area-01`` did for release 1.0::

  l0c_quad
  step                                clock  scan_en    reset      tdc    drain    close     mark      csr  sram_in sram_out    chain     port    logic    total
  Tie insertion                           0        0        1        0        0        0        0        0      168        0        0        0        0      169
  Port buffering                          0        1        1      136       32        8       24       41        0        0        0        1        0      244
  Scan lockups and port buffers           0        0        0        0        0        0        0        0        0        0       16        0        0       16
  Timing-driven placement repair          0      438      441        1        0        0        0        0      140        3        0        1      746    1,770
  Design repair, fanout                   0       28       32        0        0        0        0        0        0        0        0        0       94      154
  Design repair, slew                     0        0       26        0        0        0        0        0        7        0        5        0        0       38
  Design repair, capacitance              0        0        0        0        0        0        0        0        0        0        1        0        0        1
  Clock tree                            495        0        0        0        0        0        0        0        0        0        0        0        0      495
  Setup repair after the tree             0       44       15        0        0        0        0        0        8        4        0        0      102      173
  Logic remapped by setup repair          0        0        0        0        0        0        0        0        3        0        0        0       43       46
  Hold repair after the tree              0        0        0        0        0        0        0        8       56        0        6        0        0       70
  Global-route design repair              0        6       13        0        0        0        0        0        0        0        0        0       32       51
  Global-route hold repair                0        0        0        0        0        1        0        1       16        0        9        0       31       58
  Antenna repair                          0        0        0       37        0        0        0        0        0        0        0        0        0       37
  added by the layout                   495      517      529      174       32        9       24       50      398        7       37        2    1,048    3,322
  
  l0c_top
  step                                clock  scan_en    reset      tdc    drain    close     mark      csr  sram_in sram_out    chain     port    logic    total
  Tie insertion                           0        0      291        0        0        0        0        0       70        0        0        2        0      363
  Port buffering                          0        1        2      544        0        0        0        0        0        0        5      152        0      704
  Scan lockups and port buffers           0        0        1        0        0        0        0        0        0        0        9        0        0       10
  Timing-driven placement repair          0      354      105        0        5       18       28       21      211      116       18        3      754    1,633
  Design repair, fanout                   0       53        4        0        2        0        0        0        0        0        0        0       62      121
  Design repair, slew                     0        0        6        0        0        0        0        0        5        0        5        2        0       18
  Design repair, capacitance              0        0        0        0        0        0        0        0        0       12        2        0        0       14
  Clock tree                            534        0        0        0        0        0        0        0        0        0        0        0        0      534
  Setup repair after the tree             0        0        3        0        0        0        0        0       25        0       12        0      182      222
  Hold repair after the tree              0        0        2      106        0        0        0        0        0        0        2        0       46      156
  Global-route design repair              0       40        4        0        0        0        0        0       87        8        0        0       46      185
  Global-route hold repair                0        0        1        1        0        0        0        0        0        0        6        0       32       40
  Antenna repair                          0        0        0        0        0        0       11        4        2        2        0        2        1       22
  added by the layout                   534      448      419      651        7       18       39       25      400      138       59      161    1,123    4,022
