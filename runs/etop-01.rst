etop-01: the top with the ECO partition, hand-off views and make signoff
=========================================================================

The top's ECO stage, the hand-off constraints and the new ``make signoff`` were run on commit
2a6b06c with the changes of this run, on 4 threads. The ECO partition had not been routed yet,
so the frozen partition's layout and views stood in for it (``ECO_QUAD_RESULTS`` and
``ECO_QUAD_VIEWS`` on the make command line, ``-D`` for the sign-off configuration's paths). The
stage must then leave the top as it was, and it did.

Top ECO stage
-------------

The stage reads the frozen routed top, swaps the four partition copies to the new abstract
after checking that its outline and pins are unchanged, re-reads the constraints on the built
tree, and times the design on its extracted wires. It repairs only if a path misses at either
corner or a net at a partition pin breaks a slew, capacitance or fanout limit.

The first two runs repaired when nothing was wrong. The slack was read before the extracted
parasitics reached the timer (hold -0.110 and -0.129 ns), and the electrical count took in the
128 SRAM outputs whose Liberty gives a capacitance limit of zero, which fail in the frozen top
as well. The stage now writes and reads back its extraction, and counts faults only on nets
that touch a partition pin.

The repair round was then tried on a copy of the partition's views with 1.5 pF on each
``tdc_valid`` input, in a scratch variant. Setup at the slow corner fell to -5.425 ns with 63
faults at partition pins. A round that ran every repair added 135 cells, 102 of them hold
buffers on paths that had met, and resized 35 cells away from the partitions. Each repair now
runs only for its own kind of miss, and cells and nets that no partition pin reaches are held
while the design rules are mended. The round then added 16 buffers, one on each ``tdc_valid``
net, resized nothing, routed 32 nets again with 0 violations after the last pass, and gave back
the frozen top's slack. Sign-off's ``frozen`` on that layout passed every item but
``netlist`` (20 changes), so placement, pins and the clock tree hold through a repair round.

::

  eco: 4 copies of l0c_quad take l0c_quad.lef
  eco: before repair setup_slow 0.378 hold_slow 0.260 setup_fast 2.526 hold_fast 0.075, electrical faults at the partitions 0
  eco: 0 cells added, 0 resized, 0 nets routed again

==========================  ================  ==============
Figure                      Frozen top        ECO top
==========================  ================  ==============
Setup, slow                 +0.375 ns         +0.378 ns
Hold, slow                  +0.260 ns         +0.260 ns
Setup, fast                 +2.484 ns         +2.526 ns
Hold, fast                  +0.070 ns         +0.075 ns
Cells                       17,497            17,497
Router markers, antennas    0, 0              0, 0
Final DEF                                     equal byte for byte
==========================  ================  ==============

The slack moves by 3 to 42 ps only because the constraints were read again on extracted
wires, which picks other reference registers for the port budgets
(``u_csr_bridge.answer_data[15]`` and ``u_axil_regs.axil_rdata[13]`` in place of
``u_packet_buffer.hold_data[32]`` and ``u_axil_regs.held_address[7]``). A partition abstract
with one pin moved by 0.96 um stops the stage with FLW-0951 (``make top-eco-fails``).

Sign-off of the ECO top
-----------------------

``signoff run signoff/l0c_top_eco.toml`` was run whole on the stand-in layout. Its first run
stopped at ``frozen`` with "frozen.start is the final layout itself": an ECO that changes no
top cell gives a final DEF equal to the frozen one. The start is now the DEF written from the
frozen routed database, which also holds the routing blockages. ``frozen`` then passed 7 of 7
items (ports, pins, pin order, outline, placement, netlist, clock tree).

LVS failed with "inside/l0c_quad: nothing shows that this macro is clean". The stand-in's
report of the partition was the frozen partition's run, whose GDS the flow had since written
again. This belongs to the stand-in, and the ECO partition's own run removes it.

Hand-off constraints
--------------------

For each level, mode and corner, a session on the committed constraints writes them with the
clock references as numbers, and a second session reads the written file alone. The timer adds
the reference register's late arrival to a maximum input delay and its early arrival to a
minimum one, and takes them off output delays: the first version added them to output delays
too, and the check found 261 partition ports off by up to 4.77 ns. With that mended, every port
had the same worst setup and hold slack to within 0.2 ps, and no warning.

==========  ======  =======  ================================  =========
Level       Mode    Ports    Corners                           Differ
==========  ======  =======  ================================  =========
l0c_quad    func    261      slow, typical, fast               0
l0c_quad    shift   261      slow, typical, fast               0
l0c_top     func    741      slow, typical, fast               0
l0c_top     shift   741      slow, typical, fast               0
==========  ======  =======  ================================  =========

The check refuses constraints whose budgets count from the clock port (``make
handoff-sdc-fails``). Mean insertion delay at the registers, from the written files:

=========================  ========  ========  ========
Clock                      Slow      Typical   Fast
=========================  ========  ========  ========
``clk``, top               3.407 ns  2.165 ns  1.487 ns
``reg_clk``, top           3.266 ns  2.065 ns  1.412 ns
``clk``, partition         2.271 ns  1.414 ns  0.944 ns
=========================  ========  ========  ========

Flat timing and floorplan
-------------------------

Flat timing of the frozen design, from ``build/checks/flat``, gave the figures of ``checks-02``:

::

  func slow worst setup: 0.277 ns, link_ready -> u_packet_buffer.hold_data[23]$_DFFE_PP_/D
  func fast worst hold: 0.063 ns, axil_araddr[9] -> u_axil_regs.core_read_address[7]$_DFFE_PP_/D
  shift slow worst setup: 2.668 ns, rst_n -> u_core_reset.stage[0]$_DFF_P_/D
  shift fast worst hold: 0.063 ns, axil_araddr[9] -> u_axil_regs.core_read_address[7]$_DFFE_PP_/D
  insertion clk     u_quad2    2902 registers  min 2.407  mean 3.520  max 3.583 ns
  insertion reg_clk top         128 registers  min 3.225  mean 3.265  max 3.288 ns

The floorplan check on the routed top first failed four items, the routing blockages over the
keep-out on Metal1 to Metal4, because the flow's final DEF leaves the routing blockages out. It
reads a DEF written from the final database now, and passed at both levels. It counts eight
chains of 303 flops in the top's segments and chains of 362 flops (359 for chain 7) in each
partition.

make signoff
------------

``make FLOW_THREADS=4 signoff`` ran in this worktree in 66 minutes, with the partition already
built and the top rebuilt from its synthesis on. It is not a run from a clean checkout, which
``signoff-05`` made for the frozen design. The rebuilt top's DEF equals the one before byte for
byte.

::

  SIGNOFF PASS l0c_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS l0c_top: 31 passed; not applicable: frozen, rebuilt, faults
  signoff failed: l0c_quad_eco-layout l0c_top_eco-layout own-checks-eco check-eco-share check-floorplan-eco handoff

Every own check of the frozen design passed, and its floorplan passed on the placed and the
routed layouts. Every step that failed needs the ECO partition, whose rules are not in this
worktree, and the target went on past each failure and failed at the end as it should.

The ECO design's steps were then run with the stand-in. Its hand-off views came out equal to
the frozen ones apart from dates in the parasitics, the reports and the top's GDS, its flat
timing gave the same figures (setup +0.277 ns, hold +0.063 ns, skew 0.275 ns over 722 pairs),
and its floorplan passed on the routed layouts. ``make own-checks-eco`` passed every check but
the summed drop, which found no sign-off report of ``l0c_quad_eco``. Read from the frozen
partition's report and the stand-in top's, the drop was 0.383% on VDD and 0.349% on VSS, low
because the stand-in top's run left out the partitions' power.

Sign-off of the ECO top on the stand-in ended in SIGNOFF FAIL, with 29 checks passed and
``lvs``, ``levels`` and ``record`` failed. ``levels`` and ``lvs`` found no run of the partition on
its GDS, and ``record`` found no row for ``l0c_top_eco`` in ``runs/signoff.csv``. The stand-in's
power, 25.7 mW against the frozen top's 108.66 mW, leaves out the partitions' own power, which
comes from their run.

Not done
--------

* No ECO partition was routed in this worktree, so the ECO design's figures are those of the
  frozen design, and ``l0c_quad_eco`` was not signed off here.
* The ECO design's flat timing and own checks ran on the stand-in layouts only.
* The first whole run of each ECO configuration must be made with ``--record`` and its row
  committed, or ``record`` fails.
* The abstract of the top still obstructs the keep-out on every layer.
