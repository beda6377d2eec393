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

At the time of this record the run had not ended.
