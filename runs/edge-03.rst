edge-03: the keep-out in the routed views
=========================================

The floorplan check failed four items on the routed top of ``route-03``, the Metal1 to Metal4
blockages over the keep-out, which the placed DEF carries and the final DEF did not::

  FAIL  Metal1 routing blockage over the keep-out
  ...
  4 faults

Cause and fix
-------------

The database keeps the four blockages at every step from ``3_place.odb`` to ``6_final.odb``.
The stock final step writes ``6_final.odb``, then deletes every routing obstruction and only
then writes ``6_final.def``. The final step now writes the DEF again from ``6_final.odb``
(``flow/scripts/final_def.tcl``), at both levels, before the GDS is merged. The merge reads that
DEF and drops its blockages (``No mapping for purpose 'BLOCKAGE' - layer is ignored``), so the
GDS is not changed by them.

The top's abstract covered the whole outline on every layer, so it showed no keep-out. The
integration notes let the chip's monitor use Metal1 to Metal4 in the square, so the abstract now
leaves the square open on those layers, and its OVERLAP layer is the outline less the square
(``finish_abstract.py --open``, from the final DEF's blockages). The cells of the row below the
square draw their supply rails 0.22 um into it on Metal1, since the layout's square of
whole rows (525.42 um) starts on a row edge. That strip stays obstructed::

  OBS
    LAYER Metal1 ;
     RECT  0 0 3146.88 1572.48 ;
     RECT  0 1572.48 2621.46 2097.9 ;
     RECT  2621.46 1572.48 3146.88 1572.7 ;
    ...
    LAYER OVERLAP ;
     RECT  0 0 3146.88 1572.48 ;
     RECT  0 1572.48 2621.46 2097.9 ;

The specification's square (524.47 um, a quarter of the height) starts 0.95 um further in, and
no metal of the core below TopMetal1 lies in it. In the top's GDS, 1,096 Metal1 shapes touch
the layout's square, all of them rails of fill cells along its south edge, and no shape on
Metal2 to Metal5.

``make signoff`` now ends with the floorplan check on the placed and the routed layouts of both
levels (``check-floorplan-quad``, ``check-floorplan-top`` and ``check-floorplan-routed``). CI
keeps the placed partition's check. ``make check-floorplan-routed-fails`` runs the check on a copy
of the routed top without its four layer blockages, which it rejects. ``make abstract-fails``
gives the same copy to the abstract step, which stops::

  FAIL  no blockage on Metal1 in the layout
  ...
  FAIL  0 of 4 layers opened in the obstructions
  5 faults, .../l0c_top_no_keepout.lef not written

Results
-------

======================================  ============  =============
Floorplan check                         route-03      edge-03
======================================  ============  =============
Partition, placed                       0 faults      0 faults
Top, placed                             0 faults      0 faults
Partition, routed                       0 faults      0 faults
Top, routed                             4 faults      0 faults
Top, routed, without layer blockages    not run       4 faults
Bad partition in ``tests/cases``        11 faults     11 faults
======================================  ============  =============

The layouts are those of ``edge-01`` and ``edge-02``. Sign-off's layout checks passed on both
rebuilt levels (``build/signoff-quad-edge`` and ``build/signoff-top-edge``).

Not checked
-----------

The abstract's hole was read back with OpenROAD's ``read_lef``, which took it without warnings,
but no chip-level placement or routing was tried against it. Sign-off's DRC was not run on the
new GDS of either level.
