drcx-04: the kit's extra DRC rules on release 1.0's top, at the start of a session
==================================================================================

The same top of release 1.0 as in run ``drcx-03`` (rebuilt by ``make gds-top`` from a clean
checkout of commit 9b6248a with an empty build, on 4 threads; cell area 285,942 um2) was
checked with the kit's main and extra rules, with the partition's passing run of DRC and LVS
from ``drcx-03`` beside it in the same build. The run is a scratch copy of
``signoff/l0c_top.toml`` with ``extra_rules = true`` and ``patience = 24``, as ``signoff run
... --only drc --out ...``, started at 17:04 UTC, two minutes into a session. Nothing else ran
on the machine: no other sign-off, layout or check at either level. A monitor sampled the
machine's used memory and each deck's resident memory every 30 s.

The decks start on four workers at 17:13 UTC, each taking the next deck as one ends. Times are
those that each deck's log gives, or, where a deck left no log, those of the monitor.

=========  ============  ============  ===========  ======================================
Deck       Ended (UTC)   Time          Peak memory  Result
=========  ============  ============  ===========  ======================================
extra2     17:32         1,140 s       1.8 GB       0 markers
extra3     17:47         925 s         1.9 GB       0 markers
extra1     17:55         2,533 s       2.0 GB       0 markers
extra5     17:55         476 s         2.0 GB       0 markers
front      18:04         522 s         1.9 GB       0 markers
wells      18:09         846 s         1.9 GB       0 markers
back       18:12         442 s         1.9 GB       0 markers
extra0     21:36         15,766 s      4.7 GB       0 markers
extra4     not ended     over 5.3 h    1.3 GB       no result: stopped
=========  ============  ============  ===========  ======================================

The machine's used memory peaked at 9.4 GB, at 17:17, while four decks ran side by side; after
18:12 only ``extra0`` and ``extra4`` ran, each on one core.

Deck ``extra0`` (the front-end rules of the wells, buried layers, active, thick oxide, gate and
their fillers) ran to its end with no marker. Its resident memory stayed at 2.4 GB from 17:31
to 20:53, one step of 3 h 22 min, and rose to 4.7 GB in its last 40 minutes. A sample of its
process (``perf record``, 8 s) at that step found it merging polygons (KLayout's edge processor
and polygon generator), which the deck does flat on the whole top, on one core, as sign-off
runs it. It took 4 h 23 min here against 2 h 48 min in run ``drcx-02`` on the other build of
the same commit; the decks that both runs finished took about twice as long here too (``extra2``
1,140 s against 572 s), so this machine ran about half as fast.

Deck ``extra4`` holds the latch-up rules (``LU.c`` and ``LU.c1``). Its resident memory stayed
at 1.3 GB from 17:28 on, one step, and two samples of its process (8 s each, at 20:17 and
22:34) found it in the same work as ``extra0``'s long step: the edge processor merging
polygons. It had run on one core for 5 h 21 min without a result when it was stopped at 22:34
UTC, at the time this session keeps for landing, and the run ended with it (exit 143). On the
partition, whose run holds four SRAMs, the same deck ends in 1,494 s.

So the extra rules have still not run to completion on the whole top of release 1.0: every
deck but the latch-up deck has now ended with no marker on it, ``extra0`` included, and the
latch-up deck needs more than five hours on one core of this machine, longer than a session
leaves beside the landing. No marker was found, so there is nothing to fix in the layout; the
latch-up rules on the top stay open, and release 1.1's top and the ECO top were not run.

