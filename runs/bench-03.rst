bench-03: a word in the skid entry at a restart
===============================================

A fault that leaves the skid entry's stale mark unset at a restart passed every bench: with
``skid_stale`` no longer set by ``close_restart`` in ``l0c_input_check``, a word waiting in the
skid entry behind a held word is judged in the new numbering once the held word is dropped,
and filed if the new numbering stores it. The interface specification drops such words as
late (section on the ``close_`` signals). The burst_hold run of the rules bench cannot show
it, because its old words belong to a closed frame and are late whether or not they are
marked. The twelve runs of the main bench, built on the faulted copy below, all pass.

The rules bench gained the run restart_waiting, written from the specification. With
B = D = 20, board 5 opens and ends frames 20 to 31, then offers the open marker of its next
frame (number 0, twelve frames ahead of B, so held by the window) and one primitive of that
frame, which waits in the skid entry with ``tdc_ready`` low. A burst start follows. Both words
must count in LATE[5] and neither may leave on the link, although frame 0 of the new numbering
would store them, and the three new frames must leave with exactly their primitives. It runs in
``make sim`` and in both tops' sign-off.

The bench was built in Verilator 5.046 on the RTL and on a copy of it with the statement
removed (``skid_stale <= skid_stale | close_restart;`` on line 139 of ``l0c_input_check.sv``).
No RTL was changed.

================  ===========================================================  =========
Run               RTL with the fault                                           RTL
================  ===========================================================  =========
restart_waiting   FAIL, ``primitive 0x2f696012 of the old numbering left on    PASS
                  the link``, ``packet of frame 0 holds 16 primitives,
                  expected 15``, ``LATE[5] rose by 1, expected the 2 old
                  words``
burst_hold        PASS                                                         PASS
reset_ports       PASS                                                         PASS
================  ===========================================================  =========

On the RTL the run takes 570 cycles and 0.02 s, and board 5 takes words again at the eighth
edge after the burst start. The ECO design's patched copy of the sources gives the same
results, with the fault at line 143 there. The four-state simulator gives the same verdicts on
the new run.

Weaknesses
----------

* The marker flags of open frames are cleared at a restart in the RTL, but the specification
  does not say so, and this run does not show it, since board 5's frames 20 to 31 do not meet
  the new frames 0 to 2.
* Board 5's frames 20 to 31 hold markers only, so the run does not show stored words of open
  frames being discarded at the restart.
* ``check_packet`` compares the primitives of a packet as a set and does not check their order.
* The partition's bench, which is locked, never raises ``close_restart``, so the partition's own
  sign-off would not see this fault.
