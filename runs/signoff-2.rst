signoff-2: make signoff from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit 3a287fb with an empty build folder. It
synthesized the RTL (25,877 cells), built both revisions to GDS, proved the placed netlist equal to the RTL, ran the
project's own checks and then the whole sign-off of each revision, one after the other. The layouts came out
identical to base-6 and reduced-6 (the same utilization, slack and cell area), since every stage runs at a fixed
thread count.

===================  ======================================================================================
step                 result
===================  ======================================================================================
floorplan checks     passed on both routed revisions, utilization 43.60% and 47.65% of the L core
kept pins            289 identical, 65 south pins moved by 120.96 um
scan shift           eight chains traced and shifted on both revisions
four-state reset     RTL and both routed netlists, outputs known and zero from reset
equivalence          the placed, stitched netlist equal to the RTL
===================  ======================================================================================

Each sign-off passed 29 checks. The only failure was the record row left in signoff/pending, which the command
reports once the row no longer covers a failure::

    PASS  drc          3 of 3 items passed, 1125 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row hoopoe_cm:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=18 bench_cycles_per_frame=3 synth_cells=25877 cell_area_um2=6.415e+05
             power_mw=29.16 period_ns=8.3167 setup_slack_ns=0.97379 hold_slack_ns=0.057146
    SIGNOFF FAIL hoopoe_cm-base (not signed off): 29 passed; failed: record

==========================  ==========  ==========
figure                      base        reduced
==========================  ==========  ==========
setup slack (ns)            0.974       0.327
hold slack (ns)             0.057       0.048
clock skew (ns)             0.443       0.357
port skew (ns)              0.079       0.051
IR drop (%)                 0.048       0.047
power (mW)                  29.16       28.85
placed cells                33,901      33,789
DRC and router markers      0           0
==========================  ==========  ==========

The figures were committed as runs/signoff.csv, which ``signoff run --record`` writes, and the pending row was
removed. The reduced revision's setup slack is the north-west pair's coincidence logic, which gathers read data from
the whole pin edge of its SRAM (base-6.rst). The decks ran without the extra rules, which passed on base-4
(signoff-1.rst).

``make signoff`` then ran again on the same clone at commit aa870ed, with the figures committed and the pending list
removed. No stage was rebuilt, since no input had changed, and every step passed::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoopoe_cm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS hoopoe_cm-reduced: 30 passed; not applicable: frozen, rebuilt, levels, faults
    12 passed, 0 failed

Not run here: a [frozen] comparison of the reduced revision with the base one, which the late change will need, and
the decks' extra rules, which last ran on base-4.
