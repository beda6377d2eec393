drcx-05: the kit's extra DRC rules on release 1.1's top, at the start of a session
==================================================================================

Release 1.1's top, the GDS that the release run ``signoff-10`` built from a clean checkout of
commit 7c82077 and signed off (cell area 279,579 um2), was checked with the kit's main and
extra rules, with that run's passing partition sign-off (DRC and LVS of the partition's GDS)
beside it in the same build. The run is a scratch copy of ``signoff/l0c_top.toml`` with
``extra_rules = true`` and ``patience = 24``, as ``signoff run ... --only drc --out ...``,
started at 22:46 UTC, one minute into a session. Nothing else ran on the machine: no other
sign-off, layout or check at either level. A monitor sampled the machine's used memory and
each deck's resident memory every 30 s.

The decks start on four workers at 22:51 UTC, each taking the next deck as one ends. Times are
those that each deck's log gives. Peak memory is the monitor's highest sample for a deck of its
own; the three main decks share one script, which the monitor does not tell apart, so for them
it is the memory that the deck's log gives at its end.

=========  ============  ============  ===========  ======================================
Deck       Ended (UTC)   Time          Peak memory  Result
=========  ============  ============  ===========  ======================================
extra2     23:03         740 s         1.6 GB       0 markers
extra3     23:14         682 s         1.9 GB       0 markers
extra1     23:20         1,774 s       1.9 GB       0 markers
extra5     23:21         388 s         1.9 GB       0 markers
front      23:27         349 s         1.6 GB       0 markers
wells      23:30         572 s         1.5 GB       0 markers
back       23:31         280 s         1.2 GB       0 markers
extra0     03:31         16,814 s      4.7 GB       0 markers
extra4     not ended     over 5.7 h    1.3 GB       no result: stopped
=========  ============  ============  ===========  ======================================

The machine's used memory peaked at 8.7 GB, at 23:26, while four decks ran side by side;
after 23:31 only ``extra0`` and ``extra4`` ran, each on one core, and after 03:31 ``extra4``
alone.

The decks other than ``extra0`` and ``extra4`` ran 1.4 to 1.6 times as fast as in run
``drcx-04`` on release 1.0's top (``extra2`` 740 s against 1,140 s, ``extra1`` 1,774 s against
2,533 s), while ``extra0`` took 4 h 40 min against 4 h 23 min. Its resident memory stayed at
2.4 GB from 23:02 to 02:29, one step of 3 h 27 min, and rose to 4.7 GB in its last hour, as
in ``drcx-04``.

Deck ``extra4`` holds the latch-up rules (``LU.c`` and ``LU.c1``). Its resident memory stayed
at 1.3 GB from 23:03 on, one step, and a sample of its process (``perf record``, 8 s, at 02:50)
found it in the same work as in ``drcx-04``: KLayout's edge processor merging polygons, with a
fifth of the time in memory allocation. It had run on one core for 5 h 47 min without a result
when it was stopped at 04:38 UTC, at the time this session keeps for landing, and the run ended
with it (exit 143). That is 26 minutes longer than in ``drcx-04``, on a machine that ran the
other short decks about one and a half times as fast.

So the extra rules have still not run to completion on a whole top. On release 1.1's top, as on
release 1.0's, every deck but the latch-up deck has ended with no marker, ``extra0`` included,
so there is nothing to fix in the layout from them; the latch-up deck needs more than the time
that a session leaves beside its landing, on one core of this machine, on either top. The
latch-up rules on both tops stay open, and the ECO top was not run.

