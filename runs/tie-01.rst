tie-01: shared tie cells at the SRAM pins
=========================================

The floorplan step gives every tied pin a tie cell of its own. In the partition 1,016 of the
1,017 tie cells hold inputs of the four SRAMs (BIST inputs, byte masks, the write data and
write enable of port B, ``A_REN``, ``A_DLY`` and ``B_DLY``). At the top 414 of the 2,304 tie
cells hold inputs of the packet buffer's two SRAMs, and the router's repair merges only the
ties of standard cells, which leaves 720. In this run one tie cell takes a group of nearby pins
on one side of one SRAM. Both levels were built to GDS on 4 threads from release 1.0 (commit
227a94a) with the changes below, and the release layouts were built again in the same folder
for the figures before.

Changes
-------

``flow/scripts/tie_groups.tcl`` runs before the placement repair (``PRE_RESIZE_TCL``) at both
levels. It takes the ties that hold one pin of an SRAM or block, sorts them by tie cell, block
and side, and walks each side in order. A group is closed at ``L0C_TIE_GROUP_SIZE`` pins, or
before the half perimeter of its pins would pass ``L0C_TIE_GROUP_SPAN``. The first tie of a
group is kept and put into the first row beside the pins, at their middle, and the others are
removed. Global placement had left some of these ties up to 180 um from their pins, over the
SRAM of board 3 or past its far edge. Detailed placement then legalizes the kept ties.

After grouping, every tie net is checked against the fanout limit of the constraints and the
Liberty (8), against the span, and for pins of more than one block. Any of these stops the
flow. The hook prints one line, at the partition and at the top::

  ties: 1017 before, 169 after, 168 groups, largest group 8 loads, largest span 35.36 um, 0 with no row beside their pins
  ties: 2304 before, 1962 after, 70 groups, largest group 8 loads, largest span 39.33 um, 0 with no row beside their pins

The group size is the fanout limit. The span is 40 um at both levels. Along the partition
SRAM's pin edge each 17.68 um bit slice has six pins tied low within 13.3 um and one tied high
(``A_BM``), so eight low pins reach into the next slice. The widest groups are those of three
``A_BM`` pins, two slices (35.36 um) apart.
The packet buffer's bit slice is 11.24 um, with two pins tied low and one tied high. The tie's
output diffusion (0.2992 um2) raises the kit's cumulative antenna ratio on these nets from 200
to over 3,200.

In the first build the router's repair split the groups again into one tie per pin and ended
with 1,017 ties and 464 more cells than the release. The hook now marks each tie that holds a
group as dont_touch, and the router leaves it (Tools, section Tie cells).

Results
-------

Flow figures are from ``6_summary.txt``, sign-off figures from ``signoff run
signoff/l0c_quad.toml --only electrical``, ``--only antenna,routing,structure,slack`` and
``--only drc``. The release layouts gave the sign-off slack through a copy of the
configuration that pointed at them.

=======================================  ============  ============  ============  ============
Figure                                   Partition,    Partition,    Top,          Top,
                                         release       tie-01        release       tie-01
=======================================  ============  ============  ============  ============
Tie cells                                1,017         169           720           376
Placed cells                             17,518        16,634        16,585        15,954
Cell area (um2)                          313,103.8     305,158.5     285,942.2     279,925.6
Flow setup, slow (ns)                    +1.238        +1.270        +0.569        +0.323
Flow hold, fast (ns)                     +0.066        +0.078        +0.085        -0.003
Sign-off setup, slow (ns)                +1.293        +1.188        not run       not run
Sign-off hold, fast (ns)                 +0.062        +0.065        not run       not run
Router markers, antenna nets             0, 0          0, 0          0, 0          0, 0
Tie net wire, total and longest (um)     6,974, 20     5,592, 49     25,490, 192   24,199, 212
=======================================  ============  ============  ============  ============

With four partitions the core goes from 86,657 to 82,490 placed cells (``make cell-kinds``).
Every tie net of the routed partition holds pins of one SRAM, at most 8 of them and at most
35.36 um apart. At the top the 70 SRAM ties are the same within 39.33 um, and the longest tie
nets are the router's merged ties of standard cells, as in the release.

Sign-off on the partition passed every check that was run::

  PASS  electrical   19 of 19 items passed, 31 s
  PASS  structure    6 of 6 items passed, 6 s
  PASS  antenna      1 of 1 items passed, 24 s
  PASS  slack        42 of 42 items passed, 39 s
  PASS  routing      6 of 6 items passed, 85 s
  PASS  drc          3 of 3 items passed, 918 s

The worst fanout at sign-off is 8, on a logic net. The partition's worst setup path at
sign-off moved from ``drain_ready`` (1.293 ns) to the path from ``reset_n$_DFF_P_`` to a clock
gate (1.188 ns). The flow's own report gives +1.270 ns. The placed partition's netlist is
equivalent to the RTL (``make build/equiv/l0c_quad_placed/equivalent``), and
``make check-floorplan`` passes.

The top's flow hold figure is below zero on two endpoints, both from ``scan_en`` through the
port buffer and four inverters to the ``SCE`` pin of ``u_axil_regs.timeout[4]`` and ``[5]``
(``reg_clk``), at -0.003 and -0.002 ns. The top was built twice more to see which change moves
its timing:

========================================  ==========  ==========  ============  ===========
Top built with                            Setup (ns)  Hold (ns)   Clock cells   Tie cells
========================================  ==========  ==========  ============  ===========
release partition, no top grouping        +0.569      +0.085      513           720
tie-01 partition, no top grouping         +0.522      +0.028      556           722
release partition, top grouping           +0.663      +0.082      539           378
tie-01 partition, top grouping            +0.323      -0.003      799           376
========================================  ==========  ==========  ============  ===========

With the release partition the top's grouping gives +0.663 ns setup and +0.082 ns hold, against
+0.569 and +0.085 ns without it. The top's timing and the size of its clock tree move with the
partition's new views and with the placement, and no tie net is on the failing path.

Check of the hook
-----------------

``make tie-groups-fails`` runs the hook on the placed partition three times, through
``tests/cases/tie_groups_bad.tcl``. The first run uses a group size of 9, the second moves
``A_BIST_BM[0]`` of the second SRAM onto a tie of the first, and the third moves
``A_BIST_BM[31]`` of the first SRAM onto the tie of its ``A_BIST_BM[0]``. Each must stop with
its own message::

  [ERROR FLW-0960] tie net net17 has 9 loads, more than the fanout limit of 8
  [ERROR FLW-0961] tie net net17 holds pins of 2 blocks: g_board\[0\].u_sram.u_macro, g_board\[1\].u_sram.u_macro
  [ERROR FLW-0962] tie net net17 spans 693.40 um, more than 40.00 um

The whole flow stops the same way at the placement repair, with the group size set to 9 on the
command line in a scratch build::

  make FLOW_BUILD=$PWD/build/flow-cases-tie L0C_TIE_GROUP_SIZE=9 \
    $PWD/build/flow-cases-tie/l0c_quad/results/ihp-sg13g2/l0c_quad/base/3_4_place_resized.odb

Not checked
-----------

Only the six sign-off checks above were run on the new partition. LVS, gate-level simulation,
equivalence, RTL, power, drop, clocks and the record check were among those not run, and no
sign-off check was run on the new top. The record check will
fail against the release figures until they are taken again, since cell area moved by 2.5 %
and sign-off setup slack by 8 %. The ECO partition was built on the new partition only as far
as its GDS and flow report (+0.678 ns setup, +0.078 ns hold), without its equivalence or
sign-off. The first iteration of detailed routing in the partition found 897 violations
against 197 in the release, all cleared by the end. The specification's placed size still
gives the release counts.
