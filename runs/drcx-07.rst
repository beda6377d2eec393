drcx-07: the project's own extra-rule check, in the kit's deep mode
===================================================================

The project's own check (``make check-extra-drc``, ``make check-extra-drc-eco``,
``scripts/check_extra_drc.py``) runs the kit's maximal DRC deck unchanged in its deep mode on
several threads, to stand in for the latch-up deck that sign-off runs flat on one core and that
did not end on any top within a session (runs ``drcx-04`` to ``drcx-06``). It was run in the
session of run ``drcx-06``, from 04:52 UTC, on GDS files that make had rebuilt from commit
7c82077 (release 1.1) and 9b6248a (release 1.0). The machine's used memory, with run
``drcx-06`` beside, peaked at 22.3 GB at 05:53.

==========================  ========  ===================  ===========  =====================================
GDS                         Threads   Time                 Peak memory  Result
==========================  ========  ===================  ===========  =====================================
Release 1.1 partition       4         4,980 s (1 h 23 m)   2.4 GB       272 rules; 0 markers in own cells
Release 1.1 top             8         stopped, 6 h 32 m    5.5 GB       no result
Release 1.0 top             4         stopped, 5 h 42 m    3.9 GB       no result
Release 1.1 ECO top         4         stopped, 5 h 42 m    3.7 GB       no result
==========================  ========  ===================  ===========  =====================================

The partition was run by hand with the same deck, options and judge as the script. Its report
holds 6 markers of rule ``M2.c1`` (Via1 enclosure by Metal2), all inside the kit's SRAM cell
``RM_IHPSG13_2P_ROWDEC6``, at two Via1 cuts in a U-shaped Metal2 corner (enclosure 0.05 um on
one side, 0.035 um on the other), in three orientations; no Metal2, Metal3 or Via1 of the
partition's own lies within 0.3 um of them. The kit's SRAM GDS alone gave no marker in
0.09 h, so in deep mode this result depends on the hierarchy around the macro. The check lists
markers inside the kit's ``RM_IHPSG13_*`` cells and does not count them, since sign-off takes
the kit's macros as black boxes: it judged this report as a pass (``--judge``).

On the three tops, KLayout's output is buffered, so no progress was seen before the runs were
stopped at the time the session kept for landing; a profile of the release 1.1 top's process
showed it in compound (``drc`` expression) operations.

What was found about the cause, by measurement on release 1.1's GDS: the merged Activ of the
tie strips in the top's standard-cell bands runs across the whole 3,146.88 um of the die, with
up to 26,168 vertices a polygon, against rows of 761 um and 6,324 vertices in the partition.
One growth step of the latch-up rules (``sized`` by 0.21 um and ``&`` with the connected Activ)
took 17 to 30 s at the top against 8 to 14 s in the partition; the rules' 58 such steps explain
20 to 30 minutes, not the hours seen. The rest of the time was not located.

So this check, too, did not end on any top within a session, and the latch-up rules remain
unjudged there.
