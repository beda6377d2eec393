size-01: placed cells by kind
=============================

The routed layouts of ``route-03`` (``6_final`` of both levels, the layouts that ``checks-02``
judged) were broken down by kind with ``make cell-kinds``, its layout variables pointed at
those DEFs and the partition's LEF. The target runs ``scripts/cell_kinds.py`` on the two
DEFs, the synthesized netlists in ``build/synth`` and the LEF views. The synthesized netlists
are byte for byte those the layouts started from. The router read both routed databases as
well and counted the same instances (118,692 and 410,370), fill (101,249 and 392,867) and
macros (4 and 6).

Rules
-----

A master decides first, then whether the instance is in the synthesized netlist, then the
name that the flow gave the instance. An instance that no rule takes, a component that is
not placed, a count of components that differs from the DEF's own, or a buffer rule that
finds a cell other than a buffer, inverter or delay cell stops the script with an error.

=================================  ================================================================
Kind                               Rule
=================================  ================================================================
Fill and decap cells               LEF class ``CORE SPACER``, not counted as cells
Tap and end cells                  LEF class ``CORE WELLTAP`` or ``ENDCAP``, not counted as cells
SRAMs, partitions                  LEF class ``BLOCK``; a partition is a level given to the script
Tie cells                          master ``sg13g2_tiehi`` or ``sg13g2_tielo``
Antenna diodes                     LEF class ``CORE ANTENNACELL``, named ``block_diode_N`` at the
                                   partitions' pins or ``ANTENNA_N`` by antenna repair
Clock gates                        in the netlist, a master with a ``GCLK`` pin
Registers, scan and plain          in the netlist, a master with a ``CLK`` pin, scan if it also
                                   has ``SCE``
Logic from synthesis               any other instance of the netlist
Lockup latches                     ``scan_lockup_N``, a latch master
Clock tree                         ``clkbuf_``
Clock delay cells                  ``reg_clk_delayN``
Repair buffers and inverters       ``rebufferN``, ``fanoutN``, ``load_slewN``, ``max_capN``,
                                   ``wireN``, ``splitN``
Hold delay cells                   ``holdN``
Port buffers                       ``inputN`` and ``outputN``; TDC if a ``tdc_`` port lies at most
                                   four buffers, inverters or delay cells away
Scan chain port buffers            ``scan_in_buffer_N``, ``scan_out_buffer_N``
Logic remapped by repair           ``remapN``
=================================  ================================================================

Results
-------

::

  kind                                  l0c_quad     l0c_top  core (4 x l0c_quad + l0c_top)
  Repair buffers and inverters             2,263       2,187      11,239
  Hold delay cells                            29         344         460
  Port buffers, TDC ports                    136         544       1,088
  Tie cells                                1,017         714       4,782
  Antenna diodes, partition pins               0       1,129       1,129
  placed cells                            17,439      17,497      87,253
  l0c_quad: 14,006 synthesized cells with 2,894 registers, 822 of them not placed (772 buffers and inverters, 50 other cells)
  l0c_top: 12,528 synthesized cells with 2,434 registers, 1,145 of them not placed (876 buffers and inverters, 269 other cells)

The whole table stands in the specification (section Sizing, Placed size), which now takes
these counts as the planned size in place of the estimates of 16,000 and 12,000 cells.

=========================  ===========  ===========  ============
Cells                      l0c_quad     l0c_top      Core
=========================  ===========  ===========  ============
Estimate                   16,000       12,000       76,000
Synthesized (F = 12)       14,006       12,528       68,552
Placed (``route-03``)      17,439       17,497       87,253
=========================  ===========  ===========  ============

Every buffer of synthesis (605 in the partition, 723 at the top) is gone from the layouts,
together with 167 and 153 of its inverters. The other synthesized cells not placed are 48
gates in the partition and 267 at the top, against 43 and 286 ``remapN`` gates that repair
added, and the one tie cell of each polarity, which the flow replaced by a tie cell for each
tied pin. Of the partition's 1,017 tie cells, 1,016 drive SRAM inputs, most of them BIST
inputs. The plain registers are the reset-path flops and synchronizers that the scan swap
leaves off the chains (``reset_n`` in the partition, ``quad_rst_n`` and the two reset
synchronizers at the top).

``make cell-kinds-fails`` passes on the small case ``tests/cases/cell_kinds_partition``
and sees the script fail on two copies of it::

  FAIL  build/checks/cases/cell_kinds_unknown.def: no kind for 1 of the instances, such as spare7 (sg13g2_buf_1)
  FAIL  build/checks/cases/cell_kinds_short.def declares 10 components and lists 9

Not checked
-----------

The rules rest on the instance names that the flow's repair, tree and scan steps give today.
A step that names its cells differently stops the script with an instance of no kind, but it
would not notice a flow cell that took a name of the synthesized netlist. The TDC rule
follows at most four cells from a port. Each of the 544 TDC ports of the top and the 136 of
the partition reached exactly one port buffer. The script was run on the layouts of
``route-03`` alone, and it does not judge the counts against any limit.
