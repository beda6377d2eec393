bench-02: the top's rules bench before and after the RTL repair
================================================================

The main testbench did not see two faults of the top. Its check of the AXI4-Lite channels
during a register reset starts at the fifth edge that samples ``reg_rst_n`` low and leaves out
``axil_bvalid`` and ``axil_rvalid``, its model judges the link in a core reset only from twelve
cycles after the pin, and no run offers old words across a burst start with B = D. The main
bench is locked, so the two rules went into a bench of their own, ``l0c_rules_tb``
(``tb/l0c_rules_tb.sv``), written from the interface specification with its own drivers,
AXI4-Lite master and link monitor. It runs in both tops' sign-off and in ``make sim``.

Both runs were built in Verilator 5.046 on three RTL versions: the RTL before the repair (commit
51979f1), the repaired RTL (commit d2e3e70) and the repaired RTL with the ECO patch. Every TDC
word carries odd parity in bit 6, so the runs mean the same in both designs. Each run takes
under 0.05 s.

=============  ==============================================  ==========  ==========
Run            RTL before the repair                           Repaired    ECO
=============  ==============================================  ==========  ==========
burst_hold     FAIL, ``tdc_ready is 0xffff at edge 8 after     PASS        PASS
               burst_start, before the restart``
reset_ports    FAIL, ``awready 0 wready 0 arready 1 bvalid 1   PASS        PASS
               rvalid 0 at reg_clk edge 1 in reset``
=============  ==============================================  ==========  ==========

On the RTL before the repair, burst_hold also reports the old word 0xED319012 of board 5
leaving in the new frame 6's packet as primitive 0x2F699012 (17 primitives where 16 were sent)
and LATE[5] rising by 6 for 7 old words. reset_ports reports a handshake high at the first
``reg_clk`` edge of every one of its six register resets (``rvalid`` in the first, ``arready``
and ``bvalid`` in the others) and ``link_valid`` high at the first ``clk`` edge of the core
reset. On the repaired RTL the ports are held from the fourth to the seventh edge after the
burst start and take words again from the eighth, and 72 ``reg_clk`` edges and 24 ``clk``
edges in reset were checked.

The twelve runs of the main bench and the partition bench's three pass on the repaired RTL
(``make sim``). Sign-off's design, bench, coverage and gatesim checks of the top pass with the
two runs added.

Weaknesses
----------

* In burst_hold the stimulus offers no word from the fourth to the seventh edge, as the rule
  asks of a board, so the check that no port takes a word there cannot fail on its own. The
  evidence of the hold is ``tdc_ready`` low, which the run requires by the eighth edge. With
  B = D the repaired top restarts before the eighth edge, so the rule that no port takes a
  word from the eighth edge until the restart has no cycle to judge.
* ``tdc_ready`` in a core reset, low from two edges after the core domain enters reset, is not
  checked by this bench.
* Verilator 5.046 gave one shared queue to every entry of an unpacked array of seven queues
  (an array of eight behaved), so the bench keeps one tagged queue instead.
