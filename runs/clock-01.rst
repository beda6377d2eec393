clock-01: shorter clock trees at both levels
============================================

The clock trees of both levels were built anew, judged after the tree step, and then taken to
GDS with ``make gds-quad views-quad gds-top`` on 4 threads (``FLOW_THREADS=4``), on commit
6d10bdc with the changes that this record describes. The partition was redone from its placed
database of ``route-03``. The top was synthesized again, since its synthesis reads the
partition's new slow view, and laid out from the start. Sign-off's timing group was then run on
each level, and ``make own-checks`` on the new layouts.

The trees of route-03
---------------------

``clk`` reached the partition's registers 2.19 ns after its clock pin at the slow corner, and
the top's registers 3.29 ns after the core's port, with the extraction of the flow. Both trees
were far deeper than their fanout needs. The tree builder spends skew on data paths unless a
limit bounds it. It clocked the SRAMs 1.1 ns ahead of the registers and put fourteen levels of
one to three loads on the way to the registers, which add 1.5 ns.

=================================  ===========================  ===========================
Partition tree, route-03           Levels, buffers              Arrival at their outputs,
                                                                slow (ns)
=================================  ===========================  ===========================
Pin to first branch                7 levels, one net each,      0.46
                                   ``inv_8`` and ``buf_16``,
                                   150 um apart
Branches of one to three loads     14 levels, 121 nets,         1.88 to 1.98
                                   ``inv_1`` to ``buf_16``
Sink clusters                      3 levels, 397 nets,          2.10 to 2.23
                                   mostly ``buf_4``, up to 8
=================================  ===========================  ===========================

The top's tree was alike: eleven inverter stages of about 150 um from the west port, then 25
levels of one to three loads, which delayed the top's registers by the partitions' internal
2.2 ns. The partitions' clock pins were reached after 1.16 to 1.25 ns.

The change
----------

Both levels now build their trees with no skew spent on data paths (the router's options for
this stand in the tools' make include), clusters of at most eight sinks within 100 um, and a
trunk layer range (``set_routing_layers -clock``, in the new hook
``flow/scripts/clock_setup.tcl``): Metal4 and Metal5 in the partition, Metal4 to TopMetal2 at
the top. The partition's tree also keeps to a skew of 0.1 ns and to the buffers ``buf_2`` to
``buf_16``. Before the tree is built, the hook takes the SRAMs' clock pins off the net. After
it, ``flow/scripts/early_clocks.tcl`` gives each SRAM a ``buf_8`` beside its clock pins, fed
from the tree net within 600 um whose slow arrival lies nearest to 0.8 ns before the registers'
mean. This keeps the hold at the SRAM inputs that the old tree gave for free. The top still
delays its own registers by the partition's insertion delay, which the tree builder reads from
the partition's views, and ``flow/l0c_top/clocks.tcl`` still brings ``reg_clk`` level with
``clk``.

The settings were chosen from trials after the tree step, in scratch variants of the flow on the
placed databases of ``route-03``, each with the flow's own repair. The top's trials used views
written from the matching partition trial. In the table, a tree that ignores timing is built
without regard to the data paths, one with no useful skew sees them but spends no skew on them,
and the buffer list is ``buf_2`` to ``buf_16``.

====================================================  ===============  ========  =======
Partition trial                                       Registers, slow  Clock     Hold
                                                      and fast (ns)    buffers   buffers
====================================================  ===============  ========  =======
route-03 settings                                     2.28, 0.99       600       13
skew limit of 0.1 ns                                  2.78, 1.22       650       331
tree that ignores timing                              1.34, 0.62       543       302
same with root buffer ``buf_16``                      1.74, 0.82       507       328
tree that ignores timing, trunk on Metal4 and Metal5  1.23, 0.54       822       295
no useful skew, trunk layers, buffer list             1.66, 0.76       514       11
same with a skew limit of 0.1 ns                      1.17, 0.55       520       305
same with the SRAMs tapped 0.8 ns ahead               1.24, 0.61       495       81
same with clusters within 100 um (kept)               1.26, 0.58       507       81
====================================================  ===============  ========  =======

At the top, the tree of ``route-03`` reached its registers after 3.35 ns. A tree that ignores
timing gave 2.51 ns, the same with its trunk on Metal4 to TopMetal2 1.91 ns, and no useful skew
with the trunk layers 1.75 ns, with the partition pins at 0.57 to 0.60 ns. A skew limit of 0.1
ns at the top raised that to 2.01 ns and was left out. After the tree step and its repair, the
kept settings compare with those of ``route-03`` as follows.

==============================  =============  =============  =============  =============
After the tree step             Partition,     Partition,     Top,           Top,
                                route-03       clock-01       route-03       clock-01
==============================  =============  =============  =============  =============
Registers, slow / fast (ns)     2.28 / 0.99    1.26 / 0.58    3.35 / 1.50    1.87 / 0.85
Partition pins, slow (ns)       n/a            n/a            1.26 to 1.30   0.61 to 0.64
Setup, slow (ns)                +0.628         +1.126         +0.274         +0.300
Hold, fast (ns)                 +0.101         +0.101         +0.102         +0.101
Hold buffers                    13             81             95             26
==============================  =============  =============  =============  =============

The first GDS of the change failed sign-off's clock slew: a leaf net of the partition straddled
an SRAM, and its route of 1,857 um round the macro gave::

  fail slew/func/typ_1p20V_25C: 199.68 ps (at most 150), u_csr.stored_high[0][14]$_DFFE_PN0P_/CLK; 2 of 2894 pins over

The cluster span of 100 um keeps every leaf net of the partition clear of the SRAMs, and its
longest routed leaf net is now 134 um. At the top, two leaf nets still span part of a macro.
That run also grew the top's die by two rows, as described below.

Results
-------

Insertion delay is the mean clock arrival at the registers. Per level it is read with the flow's
extraction, in the partition from its clock pin and at the top from the core's port. The flat
figures come from ``make own-checks``, with both levels extracted and linked.

=========================================  ======================  ======================
Figure                                     route-03                clock-01
=========================================  ======================  ======================
Partition, pin to registers, slow / fast   2.19 / 0.93 ns          1.20 / 0.53 ns
Partition SRAM clock pins, slow            1.09 to 1.14 ns         0.50 to 0.69 ns
Top, port to partition pins, slow / fast   1.16-1.25 / 0.55-0.58   0.56-0.60 / 0.26-0.27
Top, port to its registers, slow / fast    3.29 / 1.43 ns          1.91 / 0.81 ns
Flat, top registers, slow / fast           3.41 / 1.49 ns          1.98 / 0.82 ns
Flat, partition registers, slow / fast     3.47-3.57 / 1.54-1.57   1.89-1.91 / 0.85-0.87
Skew across the partition edge, slow/fast  0.275 / 0.141 ns        0.143 / 0.088 ns
Clock buffers, partition / top             600 / 728               511 / 507
Hold buffers, partition / top              29 / 344                105 / 39
Hold buffers on TDC input paths, top       11                      1
Setup, sign-off, partition / top           +0.784 / +0.373 ns      +1.293 / +0.488 ns
Hold, sign-off, partition / top            +0.093 / +0.063 ns      +0.062 / +0.080 ns
Flat setup, slow / flat hold, fast         +0.277 / +0.063 ns      +0.488 / +0.062 ns
Cells, partition / top                     17,439 / 17,497         17,518 / 17,424
Cell area, partition / top (um2)           310,059 / 290,389       313,104 / 288,629
Top die (um)                               3,146.88 x 2,097.90     3,146.88 x 2,097.90
=========================================  ======================  ======================

The partition's tree now has seven levels of buffers: two ``buf_16`` stages drive the first nets
(0.90 and 1.79 mm of wire), three levels of ``buf_8`` and ``buf_16`` spread the edge, and two
levels of mostly ``buf_4`` drive the clusters. The SRAMs are clocked 0.5 to 0.7 ns ahead of the
registers, less than the 0.8 ns aimed at, because the SRAM's own buffer adds its delay and, by
the rule that picks the net, no earlier net lies within 600 um of two of them. The top reaches
the partition pins after about 0.6 ns and its own registers 1.3 ns later, close to the
partitions' internal insertion delay. Three ``buf_4`` and ``buf_8`` stages in the top's branch
give 0.6 ns of it. The routed trunk nets had run mostly on Metal4 and Metal5 before. The layer
range moved 1.7 mm of the partition's trunk and 2.6 mm of the top's off Metal2 and Metal3, and
put 5.0 mm of the top's trunk on TopMetal2. Sign-off's timing group passed at both levels::

  PASS  clocks       10 of 10 items passed, 309 s
  figures: period_ns=7.5 setup_slack_ns=1.2926 hold_slack_ns=0.061744 timed_endpoints=17780 ...
  SIGNOFF PARTIAL l0c_quad (not signed off): 8 passed; not run: lock, design, bench, ...
  PASS  clocks       16 of 16 items passed, 190 s
  figures: period_ns=7.5 setup_slack_ns=0.48778 hold_slack_ns=0.080143 timed_endpoints=12530 ...
  SIGNOFF PARTIAL l0c_top (not signed off): 8 passed; not run: lock, design, bench, ...

The flat check read::

  func   slow   extracted      0.488     0.198     1.087     0.486
  func   fast   extracted      2.614     0.062     3.134     0.158
  ok    func slow: skew -0.143 ns over 745 register pairs across the boundary, at most 0.300
  ok    func fast: skew 0.088 ns over 743 register pairs across the boundary, at most 0.300

The hold buffers moved from the top's registers into the partitions, mostly onto the SRAM data
inputs, and the design holds 459 of them against 460 before. A hold buffer counts as on a TDC
input path where its chain of repeaters starts at a ``tdc_`` port or ends at a partition's
``tdc_`` pin. ``route-03`` had only 11 of them, since most of the hold buffers that ``route-02``
had put there were gone. The partition's cell area grew by 1.0%, mostly from buffers of the
repair after the tree, not from the tree itself, which has 89 fewer buffers.

Outline
-------

The top's outline step sized the die from the partition's routed cell area, and with the new
partition it grew the die by one row, to 3,152.64 x 2,101.68 um, against the die goals that fix
the outline of RTL freeze. ``flow/l0c_top/config.mk`` now gives the outline step the partition's
areas of ``route-03`` (310,059.2 um2 of cells and 385,066.5 um2 of SRAM) instead of reading the
current ones, and the die stays at 3,146.88 x 2,097.90 um. The utilization that ``make
own-checks`` measures on the real cells rises from 51.7% to 51.8%, against at most 52%.

Not checked
-----------

``make own-checks`` passed nine of its ten checks on these layouts. ``check-ir-share`` failed,
as in ``checks-01``, because it reads the drop of a whole sign-off run::

  FAIL  inputs read and parsed (FileNotFoundError: [Errno 2] No such file or directory: 'build/signoff/l0c_quad/report.json')

No whole sign-off run was made on these layouts: DRC, LVS, antennas, drop, bench, equivalence
and the ``record`` check were not run, and ``record`` will fail until ``runs/signoff.csv`` has a
row for the new figures. The top's timing views were not written. The partition's hold slack
fell from +0.093 to +0.062 ns. The SRAMs' lead is set by where the trunk runs, not held to a
value. Two leaf nets of the top still span part of a macro.
