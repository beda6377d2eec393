drcx-03: the kit's extra DRC rules on release 1.0's top, again
==============================================================

The top of release 1.0 was rebuilt by ``make gds-top`` from a clean checkout of commit 9b6248a
with an empty build, on 4 threads; its cell area (285,942 um2) equals that of release 1.0's
run ``signoff-07``. The partition's GDS of the same build passed sign-off's DRC (with the
extra rules) and LVS alone (``signoff run signoff/l0c_quad.toml --only drc,lvs``, 1,542 s), so
that the top's DRC finds a passing run for the partition it holds as a black box. The top's GDS
was then checked with the kit's main and extra rules: a scratch copy of
``signoff/l0c_top.toml`` with ``extra_rules = true`` and ``patience = 24``, as ``signoff run
... --only drc --out ...``, started at 12:44 UTC, after the last top-level sign-off of run
``signoff-10`` had ended. No other top-level sign-off ran beside it. A monitor sampled the
machine's used memory and each deck's resident memory every 30 s.

The decks start on four workers at 12:52 UTC, each taking the next deck as one ends; the main
decks run in tiles. Times are each deck's own, from the monitor.

=========  ============  =============  ===========  ======================================
Deck       Ended (UTC)   Time           Peak memory  Result
=========  ============  =============  ===========  ======================================
extra2     13:13         1,242 s        1.8 GB       0 markers
extra3     13:30         987 s          1.9 GB       0 markers
extra5     13:39         546 s          2.0 GB       0 markers
extra1     13:39         2,805 s        2.0 GB       0 markers
front      13:48         under 1,100 s  2.0 GB       0 markers
wells      13:55         under 1,100 s  2.0 GB       0 markers
back       13:57         under 1,100 s  2.0 GB       0 markers
extra0     running       over 3.9 h     3.1 GB       no result yet
extra4     running       over 3.9 h     1.9 GB       no result yet
=========  ============  =============  ===========  ======================================

The machine's used memory peaked at 10.2 GB, at 12:57, while the own checks of run
``signoff-10`` ran beside the first decks. At the time of this record (16:48) decks ``extra0``
and ``extra4`` were still running, each on one core, after 3 h 55 min, so the run had not ended
and the extra rules have still not run to completion on the whole top. Deck ``extra0`` has now
run longer than the 2 h 48 min it took in run ``drcx-02``, at 3.1 GB against 4.9 GB there. The
session's remaining time was shorter than either deck's likely end, so the run will end with
the session; a run of these two decks wants a session of its own, started at its beginning.

The run ended with that session, at about 16:50 UTC, without a result from ``extra0`` or
``extra4``; run ``drcx-04`` repeated it.
