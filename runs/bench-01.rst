bench-01: tests for surviving mutants
=====================================

``signoff run signoff/l0c_top.toml --only bench,coverage,mutants,gatesim`` and
``signoff run signoff/l0c_quad.toml --only bench,coverage,mutants`` were run on commit 2a6b06c
with the changes that this record describes: a test-mode step in the testbench, a bench of
the partition alone, and the rules that both check in the interface specification. The RTL
did not change, so the mutant draw is that of the earlier sign-off runs.

Top mutant 9 lets one packet-buffer memory work while ``test_mode`` is 1. The interface
specification gave no link behaviour in test mode, so no run raised it. It now does (section
Test mode), and the resets run ends with a packet of 18 words waiting on the stalled link,
raises ``test_mode``, releases the link, and checks that words 6 to 17 each repeat the word
two places before. A copy of the RTL with the mutant made by hand failed that check::

  ERROR bench cycle 7328: link word 13 in test mode is 0x6502657209d4f0f1, not a copy of word 11 (0x42920569cd04274c)

Partition mutants 6 and 12 change how an empty stage of the drain path refills while
``drain_ready`` is low. The top lowers ``drain_ready`` only when its own input slice is full,
so the core's bench never met that case. The interface specification now says when
``drain_valid`` must be high (section Partition interfaces, ``drain_``), and the partition's
own bench, ``l0c_quad_tb``, drives ``drain_ready`` and checks that rule in every cycle. Under
mutant 6 the slice drops a token, and under mutant 12 one cycle is lost after ``drain_ready``
rises. Both fail its drain run::

  ERROR bench cycle 32: drain_valid is low in cycle 32 with a token of a frame closed at edge 26 waiting
  ERROR bench cycle 204: drain_valid is low in cycle 204 with a token of a frame closed at edge 140 waiting

Top mutants 15, 17 and 99 and partition mutant 103 change nothing that a port or register
shows, and the specification gives the reason for each (section Verification). The reason for
15 was tried on the partition: a copy with the answer gate's clock inverted fails the counters
run of ``l0c_quad_tb``, whose reads follow each other in consecutive cycles, and passes the
other two.

================================  ======================  ==========================
Figure                            Before                  After (bench-01)
================================  ======================  ==========================
Top mutants, all                  27 of 30                28 of 30
Top mutants, control              19 of 20                19 of 20
Top coverage, lines and branches  99.3%, 99.3%            99.3%, 99.3%
Partition mutants, all            28 of 30                30 of 30
Partition mutants, control        19 of 20                19 of 20
Partition coverage                100%, 100%              100%, 100%
``resets`` run                    7,076 cycles            8,944 cycles
================================  ======================  ==========================

The figures before are those of ``signoff-03`` (partition) and ``signoff-04`` (top), which
``signoff-05`` repeated. The partition bench counts in sign-off but not at a release, and the
core's bench alone still catches 28 of 30 and 19 of 20 of the partition's mutants. Its random run does
not catch mutant 12, only the directed drain run does. The bench, coverage and mutant checks
passed at both levels, and the top's gate-level runs (``gatesim``, 24 of 24) passed with the
test-mode step on the synthesized and routed netlists of ``route-03``. All twelve runs and the
partition's three pass in Verilator, and the resets run and the partition's three also pass in
the four-state simulator.

A first partition run, while the machine's load average was above 60, ended mutants 1, 12,
103 and 109 as hung on the processor-time limit. Repeated by hand, 12 and 103 passed their
runs in 4.6 s and 1.3 s of processor time, so those verdicts came from the load. That run was
set aside and repeated at a lower load, with no hung verdict.

Not checked: the partition's page SRAMs in test mode, and a word written to the packet buffer
while ``test_mode`` is 1. Gate-level runs do not include the partition's bench.
