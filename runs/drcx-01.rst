drcx-01: the kit's extra DRC rules on the whole top
===================================================

The top's routine sign-off runs the kit's main rules only (``[decks] extra_rules = false``, the
release bar for a design of over 10,000 cells). The extra rules were run on the frozen top's
GDS of ``signoff-06`` (commit bfd049e) in a run of their own, from a scratch copy of
``signoff/l0c_top.toml`` with ``extra_rules = true`` and ``patience = 8``, as ``signoff run
... --only drc --out build/signoff-top-drcx``, from 22:34 UTC. An earlier attempt on the top of
``route-03`` was stopped after 27 minutes, because its six decks took 24 GB beside the other
runs of the machine.

The check splits the rules into the main decks (front end, back end, wells, run in tiles) and
six extra decks that run whole on one core each. Their results, read from the run's folder:

=========  ============  =======================================================
Deck       Ended (UTC)   Result
=========  ============  =======================================================
wells      00:46         0 markers
front      01:08         0 markers
back       01:14         0 markers
extra1     00:04         0 markers
extra2     23:50         0 markers
extra3     01:02         0 markers
extra5     00:34         0 markers
extra0     00:28         killed by the kernel's out-of-memory killer at 10.5 GB,
                         while a whole sign-off run shared the machine
extra4     running       still running at 02:15 UTC, after 3 h 35 min
=========  ============  =======================================================

So the extra rules have not run to completion on the top: deck ``extra0`` has no result, and
the run ends as a failure because of it. No marker was found by the decks that finished. The
deck needs a run of its own on an otherwise idle machine, with about 11 GB for itself. Routine
top runs keep ``extra_rules = false`` with its written reason, and the partition's runs keep
the extra rules, which pass.
