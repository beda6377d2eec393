drcx-06: the kit's extra DRC rules on release 1.1's ECO top
===========================================================

Release 1.1's ECO top, the GDS that the release run ``signoff-10`` built from a clean checkout
of commit 7c82077 and signed off (cell area 279,579 um2), was checked with the kit's main and
extra rules: a scratch copy of ``signoff/l0c_top_eco.toml`` with ``extra_rules = true`` and
``patience = 24``, as ``signoff run ... --only drc --out ...``, started at 04:58 UTC, eight
minutes into a session. No other sign-off ran on the machine. The project's own extra-rule
check (run ``drcx-07``) ran beside it from 04:52 on the tops and the partition, two to four
KLayout processes of its own, so the machine's used memory below includes theirs. A monitor
sampled the machine's used memory and each deck's resident memory every 30 s.

Times are those that each deck's log gives, and peak memory is the monitor's highest sample for
a deck (the three main decks share one script: for them, the memory that the deck's log gives
at its end).

=========  ============  ============  ===========  ======================================
Deck       Ended (UTC)   Time          Peak memory  Result
=========  ============  ============  ===========  ======================================
extra2     05:22         1,037 s       1.8 GB       0 markers
extra3     05:35         772 s         1.9 GB       0 markers
extra1     05:42         2,238 s       2.0 GB       0 markers
extra5     05:42         418 s         1.9 GB       0 markers
front      05:50         478 s         1.7 GB       0 markers
wells      05:55         774 s         1.6 GB       0 markers
back       05:57         413 s         1.2 GB       0 markers
extra0     09:45         16,831 s      4.7 GB       0 markers
extra4     not ended     over 6.3 h    1.9 GB       no result: stopped
=========  ============  ============  ===========  ======================================

The machine's used memory peaked at 22.3 GB at 05:53, with four of these decks and the own
check's runs side by side. The short decks took 1.2 to 1.4 times as long as in ``drcx-05``,
beside the own runs; ``extra0`` took 4 h 41 min, as in ``drcx-05`` (4 h 40 min).

Deck ``extra4`` (the latch-up rules ``LU.c`` and ``LU.c1``) ran on one core at 1.3 to 1.9 GB
without a result and was stopped at 11:25 UTC, after 6 h 20 min, when the session had to land. So on the ECO top, as on both frozen
tops, every deck but the latch-up deck ended with no marker, and the latch-up deck did not end
within a session.
