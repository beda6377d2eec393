edge-02: timing views at their own corners
==========================================

The partition's and the top's Liberty views were each written in a session of their own, but
all three read the flow's single extraction, which is nominal. Each view session now extracts
the routed level for its corner and writes that extraction beside the view
(``l0c_quad_slow.spef`` and so on). The partition was rebuilt from synthesis with ``make
gds-quad views-quad`` on 4 threads and came out equal to ``route-03`` (17,439 cells, flow setup
+0.955 ns, hold +0.099 ns), so its views differ only by the extraction.

Corners
-------

=========  ==============  ===================================================================
View       Cell libraries  Wires
=========  ==============  ===================================================================
slow       1.08 V, 125 C   platform's rules, capacitance times 1.12
typical    1.20 V, 25 C    platform's rules as they stand
fast       1.32 V, -40 C   platform's rules, capacitance times 0.88
=========  ==============  ===================================================================

The platform's rules (``RCX_RULES``) hold one nominal model. The scale is set by the
capacitance unit of the written SPEF, since the router has no ``adjust_rc``. Sign-off's run on
the partition, below, states its own corners as::

  note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

The database keeps the via resistance of the platform's ``setRC.tcl``, a tenth of the kit's
(2 ohm against 20 ohm on Via1 to Via4). The views session sets each cut layer back to the
technology LEF's resistance before it extracts, the values that sign-off's extraction sets too.
The partition's wires then add up to 1.79 Mohm, against 0.68 Mohm in the flow's own
extraction.

The kit also ships OpenRCX rule files for minimum, nominal and maximum RC beside the platform's.
They were tried on the routed partition first and not taken:

=============================  ======================  ===================================
Rules                          Total capacitance (pF)  Slow view, minimum period (ns)
=============================  ======================  ===================================
platform's, nominal            139.0                   6.460 (as before)
kit's minimum                  306.0
kit's nominal                  347.1
kit's maximum                  386.9                   9.816
=============================  ======================  ===================================

At minimum spacing on Metal3 the kit's files give 0.45 fF/um of coupling against 0.12 fF/um in
the platform's, and they keep coupling to far neighbours that the platform's rules drop. With
them the slow view would fail the 7.5 ns clock by 2.3 ns, while sign-off passes the same
partition with +0.784 ns. The fast view would be slower than the earlier nominal one (clock to
output +0.36 ns on average), which hides hold misses at the top.

Partition views
---------------

Largest table values over all arcs, ``route-03`` views against this run's, on the same layout:

=================================  ==================  ==================  ==================
Arc (ns)                           slow                typical             fast
=================================  ==================  ==================  ==================
Clock to output                    5.373 to 5.559      3.411 to 3.424      2.255 to 2.199
Mean change of clock to output     +0.115              +0.014              -0.027
Setup at inputs                    1.107 to 1.182      0.732 to 0.723      0.497 to 0.481
Hold at inputs                     2.068 to 2.131      1.301 to 1.312      0.883 to 0.877
Clock tree, longest                2.471 to 2.543      1.581 to 1.591      1.081 to 1.067
Minimum period                     6.460 to 6.663      4.135 to 4.145      2.779 to 2.712
=================================  ==================  ==================  ==================

The typical view moves by the via resistance alone. The largest single change is at the slow
corner, ``drain_data[22]`` clock to output +0.41 ns at the largest load of its table.

Top and flat timing
-------------------

To separate the views from the new top layout, sign-off's timing group was also run on the
routed top of ``route-03`` with this run's partition views, from a scratch copy of the top's
configuration (``--only timing --out build/signoff-top-oldtop-views``). The rebuilt top of
``edge-01`` was run with ``--only timing,antenna,layout``.

=================================  ================  ================  ==================
Top, sign-off (ns)                 ``route-03`` top  ``route-03`` top  ``edge-01`` top,
                                   old views         new views         new views
=================================  ================  ================  ==================
Setup, slow                        +0.373            +0.373            +0.137
Hold, fast                         +0.063            +0.063            +0.067
=================================  ================  ================  ==================

The first column is the whole run ``signoff-04``. The views leave the top's worst slack where it
was, since its worst paths stay inside the top at both corners.

``make check-flat-timing check-clock-skew`` on the rebuilt levels (build/checks), against
``checks-02``:

=====================================  =================  =================
Flat figure                            checks-02          edge-02
=====================================  =================  =================
Setup, func slow (ns)                  +0.277             +0.070
Setup across the edge, func slow (ns)  +1.057             +1.081
Hold, func fast (ns)                   +0.063             +0.067
Hold across the edge, func fast (ns)   +0.128             +0.123
Skew across the edge, slow (ns)        0.275              0.259
=====================================  =================  =================

The flat timing extracts both levels itself, with the same corners, so it does not depend on
the views. The paths that cross the edge moved by a few picoseconds. The flat worst setup path
(``link_ready`` into the packet buffer's hold register) and the top's worst sign-off path (the
reset recovery into the merge stage) are both inside the top, whose layout changed with the
rebuild.

Sign-off of the partition
-------------------------

``signoff run signoff/l0c_quad.toml --only timing,antenna,layout --out
build/signoff-quad-edge``::

  PASS  slack        42 of 42 items passed, 73 s
  PASS  corners      12 of 12 items passed, 73 s
  ...
  SIGNOFF PARTIAL l0c_quad (not signed off): 15 passed; not run: lock, design, bench, ...

with setup +0.784 ns and hold +0.093 ns, as in ``signoff-03``.

Not checked
-----------

Sign-off does not compare a Liberty view with the layout it stands for, and no check of this
project does either. The views were compared only with the earlier ones, table by table.
Sign-off's own extraction of the same partition, in the run above, adds up to 3.03 Mohm of
wire resistance and 135.3 pF before its scale, against the views' 1.79 Mohm and 139.0 pF. The
difference was not traced.
