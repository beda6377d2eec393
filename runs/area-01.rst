area-01: where the added cells come from
========================================

Release 1.0 places 17,518 cells in the partition and 16,585 at the top, against estimates of
16,000 and 12,000 (specification, section Placed size). ``size-01`` gave the cells by kind.
This run gives, for every cell that the layout added, the step that added it and the kind of
net that it serves.

The layouts read are those of release 1.0 as ``make signoff`` rebuilt them from a clean
checkout in ``signoff-07``. The frozen levels of that build were made at commit de98b45, and
the commits from there to release 1.0 (9b6248a) change only the ECO top's rules, the sign-off
target's list of ECO steps and documents, none of which the frozen flow reads. No layout step
was run again. ``make repair-sources``, with ``REPAIR_SOURCES_FLOW`` set to the ``build/flow``
folder of that build, had the router write a DEF of each of the 16 stage databases of both
levels (``1_synth`` to ``6_final``) and ran ``scripts/repair_sources.py`` on them with the kit's
LEF views and the partition's abstract of the same build. It took 28 s on 4 threads.

Rules
-----

A placed cell other than fill, taps, SRAMs and partitions is a cell of synthesis when the
``1_synth`` database holds its name, and is otherwise added by the layout. An added cell
belongs to the stage from which its name is present in every later stage, and its name, that
stage and the family of its master (buffer or inverter, tie, diode, latch, logic) decide the
step. The logs of the stages bear the split out. In ``4_1_cts`` only the tree, the project's
clock hooks (the partition's SRAM clock taps, the top's ``reg_clk`` delay cells) and
``repair_timing`` add cells. In ``5_1_grt`` the ``fanoutN``, ``load_slewN`` and ``wireN`` cells
come from ``repair_design`` (run twice at the top), and the ``rebufferN`` and ``holdN`` cells
from ``repair_timing``, whose counts match the log lines::

  l0c_top 5_1_grt.log:   [INFO RSZ-0040] Inserted 481 buffers.
                         [INFO RSZ-0032] Inserted 39 hold buffers.
  l0c_quad 5_1_grt.log:  [INFO RSZ-0038] Inserted 59 buffers in 56 nets.
                         [INFO RSZ-0032] Inserted 24 hold buffers.

==================================  ======================  ===============================================
Step                                First stage             Names
==================================  ======================  ===============================================
Floorplan setup repair              ``2_*``                 ``rebufferN``
Tie insertion                       ``2_*``                 any tie cell
Port buffering                      ``3_3_place_gp``        ``inputN``, ``outputN``
Scan lockups and port buffers       any                     ``scan_lockup_N`` and its tie cell,
                                                            ``scan_in_buffer_N``, ``scan_out_buffer_N``
Timing-driven placement repair      ``3_3_place_gp``        ``rebufferN``
Design repair, by limit             ``3_4_place_resized``   ``fanoutN``, ``load_slewN``, ``max_capN``,
                                                            ``wireN``
Clock tree                          ``4_1_cts``             ``clkbuf_*``, ``sram_clockN``,
                                                            ``reg_clk_delayN``
Setup repair after the tree         ``4_1_cts``             ``rebufferN``, ``fanoutN``, ``load_slewN``,
                                                            ``max_capN``, ``wireN``, ``splitN``
Logic remapped by setup repair      ``4_1_cts``, ``5_1``    ``remapN``
Hold repair after the tree          ``4_1_cts``             ``holdN``
Global-route design repair          ``5_1_grt``             ``fanoutN``, ``load_slewN``, ``max_capN``,
                                                            ``wireN``
Global-route setup repair           ``5_1_grt``             ``rebufferN``, ``splitN``
Global-route hold repair            ``5_1_grt``             ``holdN``
Antenna repair                      ``5_1_grt``, ``5_2``    ``ANTENNA_N``
==================================  ======================  ===============================================

A buffer, inverter or delay cell serves the net from the real driver of its input to the real
loads of its output, both found by tracing through such cells. A tie cell, a remapped gate or
the lockup latch serves the loads of its output, and a diode the net that it sits on. The
kinds are tried in the order of the table, and the first that fits is taken.

========================  =========  ==========================================================
Kind                      Column     Rule
========================  =========  ==========================================================
Clock                     clock      the driver is ``clk``, ``reg_clk`` or a clock gate's output
Scan enable               scan_en    the driver is ``scan_en``
Resets                    reset      the driver is ``rst_n``, ``reg_rst_n`` or a plain register
                                     (the reset-path flops and synchronizers), or a load is an
                                     asynchronous set or reset pin
TDC ports                 tdc        a port or partition pin ``tdc_*`` at either end
Drain buses               drain      a port or partition pin ``drain_*`` at either end
Close broadcast           close      the same for ``close_*``
Frame marks               mark       the same for ``mark_*``
Register path             csr        the same for ``csr_*``
SRAM inputs               sram_in    a load is an SRAM pin
SRAM outputs              sram_out   the driver is an SRAM pin
Scan chains               chain      the driver is a ``scan_in`` port or a partition's
                                     ``scan_out``, or every load is a scan data input, a
                                     ``scan_out`` port, a partition's ``scan_in`` or the lockup
                                     latch
Other ports               port       any other port or partition pin at either end
Logic inside the level    logic      every other cell
========================  =========  ==========================================================

The script stops with an error on a cell that no step or more than one step takes, a name whose
master changes family between stages, stages out of flow order, a pin or port without a
direction, a net with no driver or two, a loop of repeaters, and on totals that differ from the
layout's placed cells or from the counts given to it (``REPAIR_SOURCES_PLACED``, by default
the 17,518 and 16,585 of release 1.0).

Results
-------

::

  l0c_quad
  step                                clock  scan_en    reset      tdc    drain    close     mark      csr  sram_in sram_out    chain     port    logic    total
  Floorplan setup repair                  0        0        0        0        0        0        0        0        0        0        0        0      131      131
  Tie insertion                           0        0        1        0        0        0        0        0    1,016        0        0        0        0    1,017
  Port buffering                          0        1        1      136       32        8       24       41        0        0        0        1        0      244
  Scan lockups and port buffers           0        0        0        0        0        0        0        0        0        0       16        0        0       16
  Timing-driven placement repair          0      452      449        1        0        0        0        0      138        9        1        2      668    1,720
  Design repair, fanout                   0       38       38        0        0        0        0        0        1        0        0        0       79      156
  Design repair, slew                     0        2       22        0        0        0        0        0        7        0        5        0        1       37
  Design repair, capacitance              0        0        5        0        0        0        1        0        0        9        0        0        0       15
  Clock tree                            511        0        0        0        0        0        0        0        0        0        0        0        0      511
  Setup repair after the tree             0       59       30        0        0        0        0        0        8        0        4        0      121      222
  Logic remapped by setup repair          0        0        0        0        0        0        0        0        6        0        0        1       68       75
  Hold repair after the tree              0        0        1        0        0        0        0        8       72        0        0        0        0       81
  Global-route design repair              0        7       13        0        0        0        0        0        1        0        0        0       38       59
  Global-route hold repair                0        0        0        0        0        1        0        0       22        0        1        0        0       24
  Antenna repair                          0        0        0       34        0        0        0        0        0        0        0        0        0       34
  added by the layout                   511      559      560      171       32        9       25       49    1,271       18       27        4    1,106    4,342

  l0c_top
  step                                clock  scan_en    reset      tdc    drain    close     mark      csr  sram_in sram_out    chain     port    logic    total
  Tie insertion                           0        0      305        0        0        0        0        0      412        0        0        2        0      719
  Port buffering                          0        1        2      544        0        0        0        0        1        0        8      152        0      708
  Scan lockups and port buffers           0        0        1        0        0        0        0        0        0        0        9        0        0       10
  Timing-driven placement repair          0      278      115       16        6       16       16       18      215       84       17        1      758    1,540
  Design repair, fanout                   0       32        3        0        0        0        0        0        0        0        0        0       79      114
  Design repair, slew                     0        0        4        0        0        0        0        2        5        0        8        0        1       20
  Design repair, capacitance              0        0        0        0        0        0        0        0        1       43        1        0        0       45
  Clock tree                            515        0        0        0        0        0        0        0        0        0        0        0        0      515
  Setup repair after the tree             0      192        3        0        0        2        5        8       31       64        9        5      133      452
  Logic remapped by setup repair          0        0        0        0        0        0        0        0        0        0        0        0      408      408
  Hold repair after the tree              0        0        2        0        0        0        0        0        0        0        2        0       23       27
  Global-route design repair              0       46        8        0        0        0        0        0       90        3        0        0       59      206
  Global-route setup repair               0        1        0        0        0        0        2        1       37      124        1        1      314      481
  Global-route hold repair                0        0        0        0        0        0        7        0        0        0        0        0       32       39
  Antenna repair                          0        0        0        0        0        0        5       12        2        1        0        0        0       20
  added by the layout                   515      550      443      560        6       18       35       41      794      319       55      161    1,807    5,304

  core (4 x l0c_quad + l0c_top)
  step                                clock  scan_en    reset      tdc    drain    close     mark      csr  sram_in sram_out    chain     port    logic    total
  Floorplan setup repair                  0        0        0        0        0        0        0        0        0        0        0        0      524      524
  Tie insertion                           0        0      309        0        0        0        0        0    4,476        0        0        2        0    4,787
  Port buffering                          0        5        6    1,088      128       32       96      164        1        0        8      156        0    1,684
  Scan lockups and port buffers           0        0        1        0        0        0        0        0        0        0       73        0        0       74
  Timing-driven placement repair          0    2,086    1,911       20        6       16       16       18      767      120       21        9    3,430    8,420
  Design repair, fanout                   0      184      155        0        0        0        0        0        4        0        0        0      395      738
  Design repair, slew                     0        8       92        0        0        0        0        2       33        0       28        0        5      168
  Design repair, capacitance              0        0       20        0        0        0        4        0        1       79        1        0        0      105
  Clock tree                          2,559        0        0        0        0        0        0        0        0        0        0        0        0    2,559
  Setup repair after the tree             0      428      123        0        0        2        5        8       63       64       25        5      617    1,340
  Logic remapped by setup repair          0        0        0        0        0        0        0        0       24        0        0        4      680      708
  Hold repair after the tree              0        0        6        0        0        0        0       32      288        0        2        0       23      351
  Global-route design repair              0       74       60        0        0        0        0        0       94        3        0        0      211      442
  Global-route setup repair               0        1        0        0        0        0        2        1       37      124        1        1      314      481
  Global-route hold repair                0        0        0        0        0        4        7        0       88        0        4        0       32      135
  Antenna repair                          0        0        0      136        0        0        5       12        2        1        0        0        0      156
  added by the layout                 2,559    2,786    2,683    1,244      134       54      135      237    5,878      391      163      177    6,231   22,672

  l0c_quad: 13,176 cells of synthesis and 4,342 added by the layout, 17,518 placed cells against 17,518
  l0c_top: 11,281 cells of synthesis and 5,304 added by the layout, 16,585 placed cells against 16,585
  core: 86,657 placed cells

Design repair before the tree adds no wire-length buffer at either level, and the partition
has no setup repair at global route. Seven clock tree cells at each level that drive SRAM clock
pins (the four ``sram_clockN`` taps among them in the partition) fit the SRAM inputs as well,
and at the top the reset tie and the tree buffer of the lockup latch fit the scan chains as
well. Every other added cell fits one kind alone besides other ports and logic.

Reading
-------

- The partition is 1,518 cells over its estimate. Synthesis came in 1,994 cells under it, the
  layout removed 830 synthesized cells (``scripts/cell_kinds.py`` on the same layouts and their
  synthesized netlists) and added 4,342.
- In the partition, the 1,016 tie cells on SRAM pins and the scan-enable and reset trees (559
  and 560 cells) come to 2,135 cells, more than the whole excess. Each of those trees drives
  2,899 pins, and the smallest tree that keeps the fanout limit of 8 would need 415 buffers.
  The clock tree adds 511 more.
- Timing-driven placement repair adds the most cells to the partition (1,720). Of these, 901
  build the scan-enable and reset trees, 668 serve logic and 138 SRAM inputs. Beside the ties,
  the SRAM inputs take 94 hold cells and 161 repair buffers.
- The top is 4,585 cells over its estimate. Synthesis was already 472 cells over it, and the
  layout removed 1,191 synthesized cells and added 5,304.
- At the top, logic inside the level takes 1,807 added cells, SRAM inputs 794 (412 of them ties),
  TDC ports 560, the scan-enable tree 550, the clock 515, resets 443 and SRAM outputs 319. Of
  the 443 reset cells, 305 are ties that hold the reset pins of 1,889 registers that have no
  reset.
- By step, the top's largest are placement repair (1,540), tie insertion (719), port buffering
  (708), the clock tree (515), global-route setup repair (481), setup repair after the tree
  (452) and remapped logic (408). Repair after global routing adds 726 cells at the top against
  83 in the partition, and 124 of its setup cells are on nets that SRAM outputs drive.
- At the top, 192 of the 452 cells of setup repair after the tree lie on the scan-enable tree,
  because the layout times ``scan_en`` as a data input (the flow sets ``TEST_PINS_FREE``). That
  tree has 550 cells for 2,454 pins, where the smallest tree within the fanout limit has 351.
- The 408 remapped gates stand against 355 synthesized cells other than buffers and inverters
  that the top no longer places, so remapping likely adds few cells. The script does not pair
  them.
- Over the core, the layout adds 22,672 cells and the core is 10,657 over its estimate. The
  4,476 ties on SRAM pins alone come to 42% of that excess, and the scan-enable, reset and
  clock trees to 2,786, 2,683 and 2,559 cells.

Interfaces and ties
-------------------

::

  l0c_quad tdc: 136 pins, 136 nets with 137 repeaters, at most 2 in series to a pin; buf_1 136, buf_2 1; placement 1, port 136
  l0c_quad drain: 32 pins, 32 nets with 32 repeaters, at most 1 in series to a pin; buf_1 31, buf_2 1; port 32
  l0c_quad close: 8 pins, 8 nets with 9 repeaters, at most 2 in series to a pin; buf_1 5, buf_2 4; port 8, route_hold 1
  l0c_quad mark: 24 pins, 24 nets with 25 repeaters, at most 2 in series to a pin; buf_1 25; capacitance 1, port 24
  l0c_quad register: 41 pins, 41 nets with 49 repeaters, at most 2 in series to a pin; buf_1 41, buf_4 1, dlygate4sd1_1 7; hold 8, port 41
  l0c_top tdc: 1,088 pins, 544 nets with 560 repeaters, at most 3 in series to a pin; buf_1 362, buf_2 182, buf_4 8, inv_1 4, inv_2 4; placement 16, port 544
  l0c_top drain: 128 pins, 3 nets with 7 repeaters, at most 4 in series to a pin; buf_1 2, buf_2 1, inv_1 4; placement 6, synthesis 1
  l0c_top close: 32 pins, 8 nets with 19 repeaters, at most 2 in series to a pin; buf_2 12, inv_1 3, inv_2 4; placement 16, setup 2, synthesis 1
  l0c_top mark: 96 pins, 28 nets with 30 repeaters, at most 2 in series to a pin; buf_1 30; placement 16, route_hold 7, route_setup 2, setup 5
  l0c_top register: 164 pins, 17 nets with 29 repeaters, at most 2 in series to a pin; buf_1 11, buf_2 12, inv_1 2, inv_2 3, inv_4 1; placement 18, route_setup 1, setup 8, slew 2

A chain is counted from the real driver to a pin of the interface. Where the interface pin
drives the net, every repeater of the net counts. On the partition side, each pin of the drain,
close, mark and register interfaces has its port buffer. Besides these there are 8 hold cells on
the register path, one on the close pins and one capacitance repair buffer on the marks, and no
pin has more than two repeaters in series. At the top, the drain buses from the partitions reach
the stream slices with no repeater. The three drain nets with repeaters are the ``drain_ready``
nets of partitions 0, 2 and 3, whose flop also drives logic of its slice. The close broadcast
reaches its 32 pins through 19 repeaters, two at most in series. No net of the top's interfaces
has more than 4 repeaters in series, and their cells have drive strengths 1, 2 and 4 (``buf_4``
on 8 TDC nets, ``inv_4`` on one register-path net).

Every TDC port has one port buffer at each level and no hold cell. In the partition one port also
has a placement repair buffer, and at the top 12 ports have one or two. All 34 antenna diodes of
the partition sit on TDC nets between the port and its buffer (33 on ``tdc_data``, one on
``tdc_valid[3]``).

====================================  ==========  =========  ================================================
SRAM or pins                          Tie cells   Pins       Pins held
====================================  ==========  =========  ================================================
each of the 4 partition SRAMs         254         254        BIST inputs of both ports 154, ``A_BM`` and
                                                             ``B_BM`` 64, ``B_DIN`` 32, ``A_DLY``,
                                                             ``B_DLY``, ``A_REN``, ``B_WEN``
other pins in the partition           1           1          a register's ``RESET_B``
each of the 2 top SRAMs               206         206        BIST inputs 141, ``A_BM`` 64, ``A_DLY``
other pins at the top                 308         1,892      ``RESET_B`` of 1,889 registers (305 ties), the
                                                             lockup latch's ``RESET_B``, ``axil_bresp`` 2
====================================  ==========  =========  ================================================

Each tie cell on an SRAM holds one pin. The ties on register reset pins hold six pins each on
average, because design repair at the top merged tie cells on such pins (1,584 removed in
``3_4_place_resized``) but leaves those on SRAM pins alone.

``make repair-sources-fails`` passes on the small case ``tests/cases/repair_sources``, in which
every step and kind is known, and sees the script fail on a copy with a cell of no known name
and on the same case against a wrong count::

  FAIL  case: spare7 (sg13g2_buf_1, repeater, first in 6_final) fits no step
  FAIL  case: 8 placed cells, 9 expected

With the partition's ``4_1_cts`` left out of its stages the script stopped at the first tree
buffer (``clkbuf_0__00413_ ... first in 5_1_grt fits no step``).

What the script does not tell
-----------------------------

- It does not say which limit or path made a step add a cell. The cells of timing-driven
  placement repair and of setup repair carry the same names whether they fix fanout, slew or a
  path, so the fanout-limited trees are seen only through the kinds.
- A step that removes a cell and adds another under the same name within one stage, or that
  reuses the name of an earlier cell of the same family, leaves the cell with the earlier step.
  The partition's ``4_1_cts`` log reports 228 buffers inserted by setup repair where the table
  credits 222, and the script cannot tell whether the other 6 were removed in the same run or
  took such a name.
- Removed and resized cells and cell area are not counted. The removed synthesized cells (830
  and 1,191) come from ``cell-kinds``.
- Tracing stops at the first gate, so a cell behind a gate on a port's path counts as logic, and
  the TDC and interface chains count repeaters only.
- The kinds follow the project's port names and take a cell by the first rule that fits. A cell
  that serves two kinds counts once.
- Only release 1.0's frozen layouts were read. The ECO design was not.
