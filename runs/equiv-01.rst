equiv-01: partition netlists against the RTL
============================================

The synthesized partition of ``synth-01`` was proved equal to its RTL (``make equiv``), and so
was the netlist that the flow wrote after detailed placement, with scan flops swapped in.

The first job compared register by register with each register holding its RTL value, and
ended with no answer:

::

  Verdict: INCONCLUSIVE (exit 2): unmatched-registers g_board[0].u_sram.u_macro.A_ADDR[7]
  differs, with registers that no name pairs

All 2,580 registers kept their names, as the register record shows, but the 120 bits that
reset to 1 (the page managers' ``free_mask``, ``slot_frame`` and ``drain_sel`` among them) are
stored inverted, because the kit's plain flops have only a clear and synthesis may not use the
scan flops. The job now lets
a paired register hold the complement (``polarity: either``, with ``controls: plain``), and
the proof goes through register by register.

=============================================  ==========================================  =======
Netlist                                        Job                                         Verdict
=============================================  ==========================================  =======
synthesized, ``build/synth/l0c_quad``          paired, same polarity                       exit 2
synthesized                                    paired, either polarity                     exit 0
placed (``3_place``), ``scan_out`` off both    paired, either polarity, ``scan_en`` at 0   exit 0
synthesized, one XNOR2 changed to XOR2         paired, either polarity                     exit 1
=============================================  ==========================================  =======

The last row is a deliberate fault in a copy of the netlist, run once to see the job fail.
Each passing proof took about 32 s on 4 threads. With registers left free (``mode: strict``,
``registers: free``) both netlists also pass, in about 3 s.

The placed netlist's scan paths are not compared, since ``scan_en`` is held at 0, and no
check of the shift mode has been run yet.
