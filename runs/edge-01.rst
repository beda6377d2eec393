edge-01: antenna areas at the partition edge
=============================================

The top used to place an ``sg13g2_antennanp`` at every partition input and beside every top
gate that a partition output drives, before global routing (1,129 diodes, and 3 more from the
router's repair on ``route-03``). That was done on the assumption that the partition's abstract
states no antenna areas. This run checked that assumption, replaced the blanket diodes by the
router's own repair, and rebuilt the top to GDS on 4 threads together with the views of
``edge-02``.

What the abstracts state
------------------------

The router's abstract already carries antenna areas. Every signal pin of ``l0c_quad.lef`` has
its gate area (inputs) or diffusion area (outputs), 303 areas on 261 pins, together with the
partial metal areas and the largest ratios inside the partition::

  PIN close_frame[0]
    ...
    ANTENNAPARTIALMETALAREA 9.442000 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 174.184007 LAYER Metal5 ;

The top's abstract has 719 areas on 741 signal pins. The 22 pins without one are the inputs that
reach no gate (``axil_wdata[31:16]``, ``axil_wstrb[3:2]`` and the two low address bits of each
AXI4-Lite address). The areas were computed again from the routed DEFs and the kit's cell LEF,
as the sum of the gate areas of the cell inputs on each pin's net and the sum of the diffusion
areas of its drivers and diodes (for the top, with the partition's pin areas). Every pin agreed
within 0.001 um2.

Both checkers read these areas. On the routed top of ``route-03`` with the 1,129 blanket diodes
taken out, ``check_antennas`` found the following:

==========================================================  ================  ==============
Partition abstract in the top                               OpenROAD          the router
==========================================================  ================  ==============
as written, all antenna statements                          7 nets            12 nets
gate and diffusion areas only                               7 nets            8 nets
no antenna statements                                       129 nets          130 nets
==========================================================  ================  ==============

Three of the seven were ``u_quad0/scan_in[5]`` to ``scan_in[7]``, seen through the partition's
gate area. The other four, and most of the 129, are top gates on nets that a partition output
drives, which the output's diffusion area protects once it is known. The partial metal areas
and the largest inner ratios change no verdict in OpenROAD (the ratio at ``scan_in[5]`` goes
from 390.51 to 412.15 with them), so the step below checks gate and diffusion areas and keeps
whatever else the router writes.

Changes
-------

- ``flow/scripts/finish_abstract.py`` runs after each abstract is written
  (``l0c_quad.lef`` and ``l0c_top.lef``). It computes each signal pin's gate and diffusion area
  from the routed DEF and the cells' LEF, adds an area that the abstract lacks (as
  ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA`` on the pin's layer), and stops the build on any area
  that differs. On a copy of the partition's abstract with every antenna line removed, it
  wrote all 303 areas back, equal to the router's. ``make abstract-fails`` sees it fail on a
  copy in which the first gate area is 9.9::

    FAIL  pin clk: ANTENNAGATEAREA 9.900000 in the abstract, 1.934400 in the layout

- ``flow/scripts/block_antennas.tcl`` and its settings are removed. The top's diodes are now
  those of the router's repair after global routing and in detailed routing.

- ``flow/scripts/grt_slew.tcl`` runs ``repair_design`` once more after global routing at the
  top (``POST_GLOBAL_ROUTE_TCL``). The first rebuild failed sign-off's electrical check::

    FAIL  electrical   17 of 19 items passed, 134 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
            u_packet_buffer.g_bank[1].u_sram.u_macro/A_DIN[19] 0.7287 ns (at most 0.5952)

  The pin is driven by an ``sg13g2_inv_2`` that timing repair added after the tree. The hold
  buffers placed at global route then left 12 SRAM inputs near or over their slew limit, and no
  repair of slew follows the hold repair in the stock step. The extra ``repair_design`` resized
  38 cells and added 15 buffers, and the flow's electrical report then lists no slew
  violation.

Results
-------

=======================================  =================  =================
Top                                      route-03           edge-01
=======================================  =================  =================
Diodes                                   1,132              32
Cells                                    17,497             16,758
Cell area (um2)                          290,389            287,751
Flow setup, slow (ns)                    +0.375             +0.122
Flow hold, fast (ns)                     +0.070             +0.073
Sign-off setup, slow (ns)                +0.373             +0.137
Sign-off hold, fast (ns)                 +0.063             +0.067
``check_antennas``, OpenROAD and router  0 and 0            0 and 0
Sign-off antenna                         PASS               PASS
=======================================  =================  =================

The sign-off figures of ``route-03`` are those of the whole run ``signoff-04``. Those of this run
come from ``signoff run signoff/l0c_top.toml --only timing,antenna,layout --out
build/signoff-top-edge``, in which all 15 checks passed. ``--only antenna --out
build/signoff-top-antenna`` gave::

  PASS  antenna      1 of 1 items passed, 47 s

The top was synthesized again, because its synthesis reads the partition's new slow view, so
its netlist and placement differ from ``route-03`` throughout. The lower setup slack is the
top's own reset recovery path, from ``u_core_reset.stage[2]`` to the merge stage's skid
register, which crosses no partition pin.

The global-route repair found 59 violations on the estimated wires and cleared them without a
diode. Detailed routing's repair ran twice, on 81 and then 173 violating nets, mostly with
jumpers (83 and 171), and placed the 32 diodes (5, then 21 and 6). Each diode was then
disconnected in turn and its net checked again. Five of them are needed by the final wires,
all on the top's own nets (``net3716``, ``net3800`` and ``u_packet_buffer.bank_word[1][51]``),
and none is needed at a partition pin.

The values are read
-------------------

Since no needed diode protects a partition pin, a scratch copy of the partition's abstract under
``build/scratch/antenna`` had the gate area of ``scan_in[0]`` lowered from 0.1807 to 0.0018 um2.
A smaller gate area raises the ratio, where a larger one would only relax the check. On the
final top, ``check_antennas`` in OpenROAD and in the router then failed::

  [INFO ANT-0002] Found 4 net violations.
    Pin:   u_quad3/scan_in[0] (l0c_quad)
    Pin:   u_quad2/scan_in[0] (l0c_quad)
    Pin:   u_quad1/scan_in[0] (l0c_quad)
    Pin:   u_quad0/scan_in[0] (l0c_quad)

with a cumulative Metal4 ratio of 3,031 against 200 at ``u_quad0``. With the real abstract
both report no violation. A copy without the output pins' diffusion areas gave 21 violating
nets in OpenROAD, so those areas are read as well.

Stricter deck
-------------

The kit's antenna deck, changed so that a diode protects a gate only where the net as built up
to the metal being judged reaches it, was run with KLayout on the top's GDS with the
partitions merged (``build/scratch/strict_antenna``). It took 20 minutes on 15 threads and
reported no item in any of its 32 rule categories. On a copy of the GDS with all 32 diodes
taken out, it reported 24 items at five gates (``Ant.b`` on Metal5, TopMetal1 and TopMetal2),
so the deck does see an unprotected gate. ``check_antennas`` found five needed diodes on three
nets, and the five gates were not matched to those nets one by one.

Not checked
-----------

Sign-off's antenna check was not run on the scratch copies, only ``check_antennas``. The top's
DRC and LVS were not run on the new layout, and its whole sign-off is still to be repeated on
it.
