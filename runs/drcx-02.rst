drcx-02: the kit's extra DRC rules on release 1.0's top
=======================================================

The top's GDS of release 1.0, as ``make signoff`` rebuilt it from a clean checkout of commit
9b6248a in run ``signoff-07``, was checked with the kit's main and extra rules in a run of its
own: a scratch copy of ``signoff/l0c_top.toml`` with ``extra_rules = true`` and
``patience = 24``, as ``signoff run ... --only drc --out ...``, started at 05:27 UTC early in a
session. No other top-level sign-off ran beside it. Partition sign-offs and layouts ran beside
it on the same machine (47 GB). A monitor sampled the machine's used memory and each deck's
resident memory every 30 s.

=========  ============  ===========  ===========  ======================================
Deck       Ended (UTC)   Time         Peak memory  Result
=========  ============  ===========  ===========  ======================================
extra2     05:41         572 s        1.8 GB       0 markers
extra3     05:49         477 s        1.9 GB       0 markers
extra5     05:53         278 s        1.9 GB       0 markers
extra1     05:56         1,460 s      1.9 GB       0 markers
front      06:01         307 s        2.1 GB       0 markers
wells      06:03         558 s        2.1 GB       0 markers
back       06:04         218 s        2.1 GB       0 markers
extra0     08:20         10,099 s     4.9 GB       0 markers
extra4     not ended     over 3.8 h   1.9 GB       no result: stopped
=========  ============  ===========  ===========  ======================================

The main decks run in tiles on two threads, the extra decks whole on one core each, and the
run's peak of used memory on the machine was 13.7 GB, at 05:51, while a partition layout ran
beside it. Deck ``extra0``, which ``drcx-01`` lost to the out-of-memory killer at 10.5 GB of
the machine's memory beside a whole sign-off, needed 4.9 GB here and ended after 2 h 48 min.
Deck ``extra4`` holds the latch-up rules (``LU.*``, how far a well or substrate tie may reach
from its contact).

Deck ``extra4`` was still running at 09:21 UTC, after 3 h 49 min at 1.9 GB, when the machine
was shut down and the run ended with it, so it left no result. The extra rules have therefore
still not run to completion on the whole top of release 1.0; the seven decks that ended found
no marker, and ``extra0`` ran to its end.
