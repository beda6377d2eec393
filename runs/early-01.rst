early-01: constraints and structure of both levels before routing
=================================================================

``signoff run --early`` read the constraints of both modes on the synthesized netlist of
each level (``synth-01``) and on the placed partition of the flow. The partition passed at
once. The top's run stopped before any check:

::

  ERROR sdc          0 of 1 items passed, 0 s
          error run: a macro's lib has no entry for typ_1p20V_25C, typical or typical

The sign-off corners include the typical one, and the flow had written the partition's
slow and fast views only. ``make early`` now builds the typical view through the flow's view
rule as well. With all three views, written in a separate build of the same commit, the top's
run passed too.

======================  ===================  ==========  ======================================
Level                   Input                Verdict     Failures
======================  ===================  ==========  ======================================
l0c_quad                synthesized          PARTIAL     none
l0c_quad                placed (3_place)     PARTIAL     none
l0c_top                 synthesized          FAIL        no typical view of the partition
l0c_top                 synthesized          PARTIAL     none, with the typical view
l0c_top                 placed (3_place)     PARTIAL     none
======================  ===================  ==========  ======================================

The partition's constraints hold two exceptions a mode, the case analysis on ``scan_en`` and
``test_mode``. The top's hold four, adding the bound on the two raw resets and their hold
cut. The early runs found every exception matched and every endpoint constrained.

The crossing and structure checks were also run on the placed databases, which is ahead of
their time, to find the configuration's faults early. The partition passed. At the top the
reset synchronizers passed in the functional mode, but a second entry for the two raw resets in
the shift mode, as the notes of ``signoff help closing`` suggest, matched nothing, because
sign-off does not search a mode that only shifts the chains. The entry was removed. The
structure check listed a scan lockup latch, the constant write response ``axil_bresp`` and 22
unread AXI4-Lite inputs (the two low address bits of both channels, ``axil_wdata[31:16]`` and
``axil_wstrb[3:2]``). The latch comes from the scan stitching and the rest from the register
map, and each now has an ``[[allow]]`` entry with its reason. The second run of both checks passed.

Slack, parasitics and everything after placement were not judged by these runs.
