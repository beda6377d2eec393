drcx-08: the latch-up rules on release 1.2's tops, flat in tiles
==================================================================

The latch-up rules ``LU.c`` and ``LU.c1`` of the kit's extra DRC rules had not ended on any top:
sign-off runs them flat on one core (runs ``drcx-01`` to ``drcx-06``), and the project's
deep-mode check of the whole extra deck did not end either (run ``drcx-07``). This run gives
them a result on both tops of release 1.2 with the project's own latch-up check
(``make check-latchup``, ``make check-latchup-eco``, ``scripts/check_extra_drc.py`` with
``--rules LU.c LU.c1 --tile 200 --border 20``, commit 931a56e): the kit's maximal deck cut down
to those two rules and the layer derivations that they use, run flat in tiles of 200 um with
20 um of context on eight threads, markers counted as the regions that their tile parts merge
into.

The GDS files were those that make rebuilt, both levels from synthesis on, at commit 2bc22c9.
Their DEF and database files are byte for byte those of the release run ``signoff-11`` (commit
0377f74). Sign-off's own run of the extra rules on the frozen top ran beside it (below).

Results
-------

======================  ========  ========  ===========  =========
GDS                     Threads   Time      Peak memory  Markers
======================  ========  ========  ===========  =========
Release 1.2 top         8         0.22 h    4.8 GB       0
Release 1.2 ECO top     8         0.25 h    4.8 GB       0
======================  ========  ========  ===========  =========

Both reports hold exactly the rules ``LU.c`` and ``LU.c1``, and the kit's deck wrote its
closing line in both runs. A flat run reads the kit's SRAM layouts too, so a marker inside them
would have counted here; there was none.

What the tiles were seen to do
------------------------------

Tiling is not the kit's way of running these rules, so the tiled runs were compared with flat
runs of the same cut deck (no tiles, four threads) on inputs with markers:

- ``tests/cases/latchup_tile_lines.py``: 4,680 abutted substrate ties in rows and columns that
  cross the tile lines, 2,340 of them 10 um long (a marker each) and 2,340 5 um long (none).
  The flat run gave 2,340 markers. The tiled run wrote 2,410, since 70 markers lay across a
  tile line and came in two parts; merged, they are 2,340 regions, and their area is the flat
  run's exactly, with nothing on the short ties. ``make latchup-fails`` checks the count.
- The partition's GDS with 60 far ties added at random places (seed 7), half of them NWell
  ties: the flat run took 824 s and gave 25 ``LU.c`` and 12 ``LU.c1`` regions, the tiled run
  245 s and 26 and 12. Every marker of the flat run was in the tiled run's. The extra one is an
  ``LU.c`` sliver of 0.12 by 0.85 um that starts on the tile line at x = 481.12 um, inside the
  NWell box of an added tie that covers cells of the partition; the flat run has no marker
  there.
- The partition's GDS as laid out: tiled, 0 markers in 179 s on four threads, as sign-off's
  flat run of the same rules gives at every partition sign-off (0 markers in 738 s in the
  last run on this machine).
- ``tests/cases/latchup_far_tie.py``: one ``LU.c1`` marker, and with ``nwell`` one ``LU.c``
  marker, tiled as flat.

So in these comparisons a tiled run missed no marker of the flat run, and it added one at a
tile line. That tiling can never hide a marker is not shown: some steps of the rules (an
Activ's contact with a gate or a contact) judge whole shapes, and a tile sees only 20 um round
it. The check therefore stands in for sign-off's run of these rules; it does not replace it.

Sign-off's run of the extra rules
---------------------------------

A scratch copy of ``signoff/l0c_top.toml`` with ``extra_rules = true`` and ``patience = 24``
was run as ``signoff run ... --only drc`` on the frozen top from 03:08 UTC, beside the checks
above. Times are those that each deck's log gives.

=========  ============  ============  ======================================
Deck       Ended (UTC)   Time          Result
=========  ============  ============  ======================================
extra2     03:58         2,826 s       0 markers
extra1     04:11         3,605 s       0 markers
extra5     04:35         1,456 s       0 markers
extra3     04:50         3,115 s       0 markers
wells      04:48         762 s         0 markers
front      05:10         1,313 s       0 markers
back       05:10         1,200 s       0 markers
extra0     06:44         12,827 s      0 markers
=========  ============  ============  ======================================

Deck ``extra4``, the latch-up rules ``LU.c`` and ``LU.c1``, ended at 08:04 UTC after 17,585 s
(4 h 53 min) with no marker, the first time that it ended on a top. Sign-off's verdict on the
group::

   PASS  drc          3 of 3 items passed, 17741 s
   SIGNOFF PARTIAL l0c_top (not signed off): 1 passed; not run: ...

The release run ``signoff-12`` and the own checks ran beside this run from 04:19 to 06:05, and
``extra0`` took 3 h 34 min against 4 h 41 min in run ``drcx-06``. So sign-off's drc check with
the kit's extra rules passes on release 1.2's frozen top, which release 1.3 keeps. It was not
run on the ECO top, and the committed configurations of the tops still leave the extra rules
out, since each run of them takes about five hours.
