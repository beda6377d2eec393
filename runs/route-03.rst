route-03: well spacing beside the SRAMs and the top's edge rows
================================================================

Both levels were taken again from the floorplan to GDS, the partition with ``make gds-quad``
(timing views included) and the top with ``make gds-top``, on 8 threads. The netlists are those
of ``route-01`` and ``route-02`` (``OPEN_FRAMES`` = 12), so only the floorplan and what follows
it changed. Sign-off's DRC was then run on the new partition GDS and its DRC and layout groups on
the new top.

Rows beside the SRAMs
---------------------

The first whole sign-off run of the partition (``signoff-02``) failed one rule of the kit's deck::

  FAIL  drc          3 of 4 items passed, 1102 s
          fail rule/NW.b1: 76 of '5.1.NW.b1 : Min. PWell width between NWell regions
          (different net) is 1.8 um' at (28.96, 1246.83) in l0c_quad ...

All 76 markers are 1.76 um wide, between x = 28.08 and 29.84 um, and run along the west edge of
the four SRAMs. The rows were cut around the macros by the platform's step, with its default
margin of 2 um and not the 1 um of ``MACRO_PLACE_HALO``, which only sets the soft blockages of
global placement. The west rows therefore ended at 27.84 um, 2.0 um from the SRAMs. The SRAMs'
GDS draws NWell out to both sides over nearly their full height, and a cell's NWell reaches
0.24 um (fill) to 0.30 um (``sg13g2_slgcp_1``) past its sides, so 1.76 um of PWell was left. The
east rows start on the site grid 2.21 um from the SRAMs, which leaves at least 1.91 um and
passed only because of where the grid falls. The packet-buffer SRAMs of the top have the same
NWell at both sides and had 2.34 and 2.30 um of row margin, also by the grid.

The rows are now cut by ``flow/scripts/cut_rows.tcl`` at both levels, with ``L0C_ROW_HALO`` set
to 2.1 um beside each macro (1.8 um plus the widest overhang of 0.30 um) and 2.42 um above and
below it. The vertical margin covers the SRAM's NWell, which reaches 0.23 um past one long
edge, and a cell's NWell, which reaches 0.39 um past its VDD edge. It leaves every row where the
default had it, since the nearest rows stand 2.89 and 3.78 um from the SRAMs. The horizontal
halo of ``MACRO_PLACE_HALO`` is 2.1 um as well, so that global placement and the rows agree. The
corridors keep their width and tracks (29.8 and 29.6 um, 124 and 122 tracks), and each row of
the west corridor beside an SRAM loses one site.

=====================================  ===================  ===================
Row margin beside the SRAMs (um)       before               route-03
=====================================  ===================  ===================
Partition, west side                   2.00                 2.48
Partition, east side                   2.21                 2.21
Partition, above and below             2.89 and 3.78        2.89 and 3.78
Top packet buffer, west and east       2.34 and 2.30        2.34 and 2.30
Least PWell between wells, partition   1.76                 1.91
=====================================  ===================  ===================

Metal1 rails of the top
-----------------------

The top's core was its die, so the Metal1 rails of the first and last rows reached 0.22 um past
the south and north edges, as the partition's had before ``route-01``. The global route of
``route-02`` logged 1,001 ``GRT-0041`` warnings (wires outside the die). The top's core now
stops one row short of the south and north edges, in the same way as the partition's. The
outline step solves for the die with the smaller core, so that the utilization target still
holds, and the die grows from 3,141.60 x 2,094.12 um to 3,146.88 x 2,097.90 um. The south strip
keeps its eight rows, and the partitions move up one row to y = 34.02 um. The TopMetal1 and
TopMetal2 straps now run out to the die's edges, so that the TopMetal1 straps still end at the
north edge, where the chip's grid joins them. The feed points of the sign-off configuration were
written again by ``make feed-points-top`` (97 on VDD, 98 on VSS). The global route of the top now
logs no ``GRT-0041`` warning.

Floorplan check
---------------

``scripts/check_floorplan.py`` counted fill and decap cells as placed cells, and reported 96.3%
on the routed partition of ``route-01``. It now leaves out cells of LEF class ``CORE SPACER``
and ``CORE WELLTAP`` (fill, decap and taps), and takes the top's utilization over its rows,
which now stop short of the die. It also reads the nets of a routed DEF (their wiring was taken
for pins before) and follows hold delay cells along the scan chains and TDC port paths. On the
layouts of this run:

=====================  ============================================================  ========
Layout                 Utilization figure                                            Faults
=====================  ============================================================  ========
Partition, placed      as before                                                     0
Top, placed            as before                                                     0
Partition, routed      cells without fill, decap and taps take 44.6%, at most 62%    0
Top, routed            utilization 51.7% of the core less the keep-out, at most 52%  4
=====================  ============================================================  ========

The four faults on the routed top are the Metal1 to Metal4 blockages over the keep-out, which
the database holds but the flow's final DEF does not carry. The check was seen to fail on the
routed partition with a copy of its settings at ``PLACE_DENSITY`` = 0.40::

  FAIL  cells without fill, decap and taps take 44.6% of the area beside the SRAMs, at most 40%

and ``make check-floorplan-fails`` still rejects the bad partition in ``tests/cases`` (11 faults).

Results
-------

Figures of the flow, on its own extraction, with the test pins left free.

=================================  ===========  ===========  =================  =================
Figure                             l0c_quad     l0c_quad     l0c_top            l0c_top
                                   route-01     route-03     route-02           route-03
=================================  ===========  ===========  =================  =================
Die (um)                           762.24 x     762.24 x     3,141.60 x         3,146.88 x
                                   1,417.50     1,417.50     2,094.12           2,097.90
Cells, with scan and repair        17,517       17,439       17,723             17,497
Cell area (um2)                    312,518      310,059      292,772            290,389
Setup slack, slow (ns)             +0.478       +0.955       +0.046             +0.375
Hold slack, fast (ns)              +0.069       +0.099       +0.083             +0.070
Router markers                     0            0            0                  0
Antenna faults                     0            0            0                  0
Busiest corridor, routes/tracks    71 / 124     81 / 124     n/a                n/a
Tightest gcell at global route     88%          116%         104%               115%
``GRT-0041`` warnings              0            0            1,001              0
Sign-off DRC markers               76           0            not run            0 (main rules)
=================================  ===========  ===========  =================  =================

The placements differ from the earlier ones throughout, since global placement answers even
small changes of the rows anew. The tightest gcell of the partition lies in the west corridor at
the south end of S3 (14.4, 1108.8 to 43.2, 1137.6 um), and detailed routing finished there with
no marker.

Sign-off
--------

``signoff run signoff/l0c_quad.toml --only drc --out build/signoff-quad-drc``, on the new
partition GDS::

  PASS  drc          3 of 3 items passed, 944 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked

The wells report of that run holds no marker.

``signoff run signoff/l0c_top.toml --only drc,layout --out build/signoff-top-dl`` was run twice
on the new top GDS, with the partitions merged. The first run had the kit's extra rules as well.
Its layout checks passed, but after 71 minutes four of the six extra rule decks had not
finished, and the run was stopped without a verdict. The second run had the main rules alone
(``[decks] extra_rules = false``, as a release of over 10,000 cells is judged) and took 13
minutes::

  PASS  placement    3 of 3 items passed, 31 s
  PASS  antenna      1 of 1 items passed, 41 s
  PASS  grid         7 of 7 items passed, 46 s
  PASS  macros       11 of 11 items passed, 85 s
  PASS  power        4 of 4 items passed, 109 s
          note: each l0c_quad counts with the 20.74 mW of its own run
  PASS  routing      6 of 6 items passed, 248 s
  PASS  ir           2 of 2 items passed, 255 s
  PASS  drc          3 of 3 items passed, 758 s
          note: black boxes, not checked inside: l0c_quad (passed in build/signoff/l0c_quad/report.json)
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of
          over 10,000 cells

The partitions are black boxes to this DRC, on the strength of the whole run of the partition
on the same GDS (``signoff-03``), which ran the main and extra rules. The top's static drop is
0.668% at 108.7 mW. Whole sign-off runs of both levels on these layouts passed every check
(``signoff-03`` and ``signoff-04``).

Own checks
----------

``make own-checks`` was run on 4 threads on the final layouts of this run, with its work folder
under ``build/flow``. The first run passed nine of its ten checks, and ``check-ir-share`` failed,
as in ``checks-01``, because no whole sign-off run had measured the drop yet. Once
``signoff-03`` and ``signoff-04`` had, the second run passed all ten::

  func   slow   extracted      0.277     0.281     1.057     0.480
  func   fast   extracted      2.471     0.063     3.123     0.128
  ok    func slow: skew 0.275 ns over 722 register pairs across the boundary, at most 0.300
  ok    the chains hold all 13996 scan flops
  exit 0, RESET X PASS
  ok    utilization 51.7% of the core less the keep-out, at most 52%
  ok    VDD drop 0.639% (l0c_quad 0.077% + l0c_top 0.561%), at most 3.0%
  ok    VSS drop 0.731% (l0c_quad 0.063% + l0c_top 0.668%), at most 3.0%

The first two lines give the worst setup and hold slack over all paths and across the partition
edge. Flat setup at the slow corner is +0.277 ns (``link_ready`` to the packet buffer's hold
register) and flat hold at the fast corner +0.063 ns (``axil_araddr[9]`` into the register
block). The largest skew across the partition edge is 0.275 ns, against 0.183 ns in
``checks-01``, because the registers of ``u_quad0`` are now clocked 0.16 ns later than the top's on
average (3.567 against 3.406 ns at the slow corner). That leaves 25 ps of the plan's 300 ps.

The pictures ``route-03-l0c_quad.png`` and ``route-03-l0c_top.png`` were drawn from the routed
DEFs by ``make pictures``.

Not checked
-----------

The kit's extra DRC rules were not run on the whole top, only on the partition. Density was
not checked at either level. The routed top still fails the floorplan check's keep-out
blockage items, since its final DEF has no layer blockages. The antenna diodes at the
partitions' edges were not judged by any check, and the skew across the partition edge has
25 ps left.
