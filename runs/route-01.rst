route-01: partition routed to GDS
==================================

The partition was taken from placement to GDS and timing views with ``make gds-quad``, first
on the netlist of ``synth-01`` (``OPEN_FRAMES`` = 8) and then on the netlist of the RTL fixes
at ``OPEN_FRAMES`` = 12, which register ``rst_n`` once more at the north edge. The inputs are the
constraints and flow scripts of the commit that adds this record. The flow ran on 8 threads and
took under 80 s from netlist to views.

Flow
----

The clock tree is built with clusters of eight sinks, the kit's fanout limit, and takes the
eight SRAM clock pins as sinks (2,902 in all). The tree step skips its own repair. Its hook
reads the functional constraints again with the tree marked as built, so that the port budgets
count from the mean clock arrival, and then repairs setup and hold with a hold margin of
0.1 ns. Global routing repairs again and then writes the corridor report. Detailed routing
repairs antennas, fill cells without decap follow, and the GDS is merged with the SRAMs'
layout. The slow, typical and fast views are each written in a session of their own from the
routed database and its extracted wires, with constraints that have no ``set_driving_cell``
line, and the abstract is written with the slow view.

Corrections
-----------

The flops of the reset path and of every synchronizer are now found by their connections and
stay plain flops, off the chains. In the partition that is the new ``reset_n`` register::

  scan: reset_n$_DFF_P_ stays off the chains
  scan: 2893 flops swapped for scan flops, 1 reset flops kept

The ``drain_`` pins now start the north row at the west edge and end 61.4 um from it,
against a limit of 290 um (``L0C_DRAIN_REACH``), followed by ``mark_``, ``close_``, ``csr_``
and the test pins. The floorplan check holds both rules. It reported the fault it was written
for on the top placed by ``place-02``, and on a copy of the placed partition whose ``reset_n``
register was made a scan flop and put at the head of chain 0::

  FAIL  reset path and synchronizers off the chains (14 flops, 14 on a chain)
  FAIL  reset path and synchronizers off the chains (1 flops, 1 on a chain)

The first routed abstract could not be used at the top. Its Metal1 rails and TopMetal1 straps
reached 0.22 um past the south and north edges of the die, the abstract's blockages then
reached past the edges too, and they enclosed every pin (``DRT-0073``, 1,044 pins without an
access point). The core now stops one row short of the south and north edges, so the die is
7.56 um taller, the blockages end at the die's edge, and the 126 ``GRT-0041`` warnings of
wires outside the die are gone.

Results
-------

============================  ================  ================
Figure                        F = 8             F = 12
============================  ================  ================
Die (um)                      762.24 x 1323.00  762.24 x 1417.50
Cells, with scan and repair   15,658            17,517
Cell area (um2)               279,276           312,518
Setup slack, slow (ns)        +0.965            +0.478
Hold slack, fast (ns)         +0.062            +0.069
Hold buffers                  95                25
Router markers                0                 0
Antenna faults                0                 0
============================  ================  ================

The slack is the flow's own, on its extraction, with ``scan_en`` and ``test_mode`` left free.
At F = 12 the worst path runs from ``scan_en`` to the test enable of a page manager's clock gate,
which sign-off holds at 0 in the functional mode (``signoff-01`` has its figures). The tree
spans 1.13 to 2.25 ns at the slow corner because the SRAM clock pins are reached about 1.1 ns
before the flops (the views' shortest clock path is 0.95 ns against 2.08 ns), which leaves the
read path into the capture registers that much longer.

Corridors at global routing
---------------------------

Routes past the middle of each SRAM strip on Metal2 and Metal4, at F = 12, with the clock tree
and repair buffers in place:

=========  ======  ===========  ========  ========
Strip      Side    Width (um)   Routes    Tracks
=========  ======  ===========  ========  ========
S0         west    29.8         69        124
S0         east    29.6         66        122
S1         west    29.8         70        124
S1         east    29.6         70        122
S2         west    29.8         71        124
S2         east    29.6         70        122
S3         west    29.8         67        124
S3         east    29.6         46        122
=========  ======  ===========  ========  ========

The busiest corridor carries 71 routes on 124 tracks (57%). The router reported::

  195 gcell edges exceed the adjusted capacity by 267 tracks; all have free tracks.
  Tightest area (14.4, 691.2) (43.2, 720.0) um: 88% of what detailed routing can fill

so no gcell is over its full capacity, and the tightest one is in the west corridor beside S1
and S2.

The layout picture ``route-01-l0c_quad.png`` was drawn from the routed DEF of the F = 12 run
by ``make pictures`` (reduced to 24 colors).

Not checked
-----------

The views use the flow's nominal extraction at every corner. DRC and LVS of the GDS were not
run, and nor were equivalence and the scan flush on the routed netlist.
