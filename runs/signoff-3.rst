signoff-3: make signoff after review findings R12 to R15
========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 78cf028 with an empty build folder. The RTL
holds the fixes of R12 (the second candidate may share a projection's only road) and R13 (the TABLES flag), and the
layout keeps the scanned netlist's logic (frozen-1). Synthesis gave 25,854 cells by the sign-off's count. Both
revisions came out identical to base-8 and reduced-8.

===================  ======================================================================================
step                 result
===================  ======================================================================================
floorplan checks     passed on both routed revisions, utilization 43.66% and 47.77% of the L core, and
                     47.77% predicted for the reduced outline from the routed base revision
kept pins            289 identical, 65 south pins moved by 120.96 um
scan shift           eight chains traced and shifted on both revisions
four-state reset     RTL and both routed netlists, outputs known and zero from reset
equivalence          the placed, stitched netlist equal to the RTL
===================  ======================================================================================

Both revisions passed every check that applies, the [frozen] comparison with the base revision's scanned netlist
included::

    PASS  frozen       2 of 2 items passed, 94 s
    PASS  lvs          10 of 10 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1179 s
    figures: ... power_mw=29.313 period_ns=8.3167 setup_slack_ns=0.95865 hold_slack_ns=0.063147 ...
    SIGNOFF PASS hoopoe_cm-base: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=29.086 period_ns=8.3167 setup_slack_ns=1.0283 hold_slack_ns=0.052672 ...
    SIGNOFF PASS hoopoe_cm-reduced: 30 passed; not applicable: rebuilt, levels, faults, record
    12 passed, 0 failed

==========================  ==========  ==========
figure                      base        reduced
==========================  ==========  ==========
setup slack (ns)            0.959       1.028
hold slack (ns)             0.063       0.053
clk port skew, slow (ns)    0.107       0.218
IR drop VDD / VSS (%)       0.048 /     0.051 /
                            0.084       0.055
power, workload (mW)        29.31       29.09
placed cells                34,093      33,968
cell area (um2)             643,992     644,007
frozen logic changes        0           0
DRC and router markers      0           0
==========================  ==========  ==========

The record check is not applicable in a run with ``--record``, which writes runs/signoff.csv. The file was committed
(849bff5), and ``make signoff`` ran again on the same clone at that commit. Synthesis ran again and gave the same
netlist, so no layout stage was redone, and every step passed with the record check included::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoopoe_cm-base: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoopoe_cm-reduced: 31 passed; not applicable: rebuilt, levels, faults
    12 passed, 0 failed

The whole runs leave out the decks' extra rules (``[decks] extra_rules = false``). They ran on their own, with
``--only drc`` and a copy of the configuration that sets them, on the same layouts (base-8 and reduced-8), and
passed on both::

    PASS  drc          3 of 3 items passed, 4090 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 3722 s

Metal density was not checked on either revision. Fill is left to the chip level, where the block's density is
judged with its surroundings.
