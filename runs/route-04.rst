route-04: frozen layouts with the new trees, views and the top's corner parasitics
==================================================================================

Both levels were rebuilt with ``make gds-quad views-quad gds-top views-top`` on 8 threads
(``FLOW_THREADS=8``), first on commit 919e567 (the trees of ``clock-01`` and the antenna,
view and keep-out changes of ``edge-01`` to ``edge-03`` together) and then on commit bfd049e.
Sign-off's timing group was run on the top after each (``--only timing``).

The top missed setup at sign-off
--------------------------------

On 919e567 the flow's final report gave the top +0.120 ns of setup slack, and sign-off's own
extraction gave -0.066 ns at the slow corner, with four endpoints failing inside the framer's
CRC:

::

   fail setup/func/slow_1p08V_125C: -0.065952 ns (at least 0),
     u_framer.out_data[28]$_DFFE_PP_/Q to u_framer.out_data[25]$_DFFE_PP_/D;
     4 of 5667 endpoints miss, by 0.1426 ns in all

The start register is a ``sdfrbpq_1`` that drives 199 fF with a slew of 1.26 ns. The flow's
repair estimates wires with the platform's nominal layer values and with a tenth of the kit's
cut resistance, while sign-off extracts the slow corner with 1.12 times the nominal capacitance
and the technology LEF's cut resistance. The 0.19 ns between the two reports is that
difference, and repair had seen no reason to touch the path.

The fix
-------

``flow/scripts/corner_rc.tcl`` gives the slow and fast corners the platform's layer values with
the capacitance scaled by 1.12 and 0.88 and the technology LEF's cut resistance, so that the
top's repair after the tree (``cts_repair.tcl``) and at global route estimates wires as sign-off
extracts them. The partition keeps the nominal values, since it has 1.29 ns of setup slack at
sign-off. The cut resistances are read by one procedure in ``common.tcl``, which the views step
also uses. Its earlier pattern matched only some of the cut layers.

Figures
-------

=================================  =====================  =====================
Figure                             919e567                bfd049e
=================================  =====================  =====================
Top setup, flow's final report     +0.120 ns              +0.569 ns
Top hold, flow's final report      +0.049 ns              +0.085 ns
Top setup, sign-off timing         -0.066 ns              +0.598 ns
Top hold, sign-off timing          not read               +0.062 ns
Top cells                          15,861                 16,585
Top cell area                      278,681 um2            285,942 um2
Partition setup and hold, flow     +1.238 and +0.066 ns   unchanged
Partition cells                    17,518                 17,518 (same netlist)
=================================  =====================  =====================

The partition's netlist is the same in both builds and in ``clock-01``. Router markers and
antenna nets are 0 at both levels. The whole sign-off runs of both levels follow in
``signoff-06``.
