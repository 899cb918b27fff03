signoff-4: make signoff with the outline goal, the faults and the hand-off check
=================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit a32de9d with an empty build folder and an
empty environment but ``PATH`` and ``HOME``. The configuration now holds the locked goal on the die's bounding area
and the project's eleven faults, and the flow the lower global-routing reserve of congestion-1. Synthesis gave the
same 25,854 cells, and both revisions came out identical to base-10 and reduced-10 (setup 0.970 and 1.023 ns, hold
0.071 and 0.081 ns at the flow's last stage). The run took 75 minutes on the 15 cores, with other work beside it.

===================  ======================================================================================
step                 result
===================  ======================================================================================
floorplan checks     passed on both routed revisions, 43.64% and 47.78% of the L core
kept pins            289 identical, 65 south pins moved by 120.96 um
scan shift           eight chains traced and shifted on both revisions, no mismatch
four-state reset     RTL and both routed netlists, outputs known and zero from reset
clock trees          every SRAM clock ahead of its read registers, least margin 0.061 ns (base, fast)
survivor proofs      both surviving mutants proved invisible at the ports
equivalence          the placed, stitched netlist equal to the RTL
hand-off             both folders built from the run's parasitics and report, and checked with the kit alone
===================  ======================================================================================

Both revisions passed every check that applies, the outline goal and the faults included::

    PASS  frozen       2 of 2 items passed, 100 s
    PASS  lvs          10 of 10 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 1240 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 167 s
    figures: ... die_area_um2=5.7437e+06 ... power_mw=29.237 period_ns=8.3167 setup_slack_ns=0.96785 hold_slack_ns=0.068462 ...
    SIGNOFF PASS hoopoe_cm-base: 31 passed; not applicable: rebuilt, levels, record
    PASS  faults       11 of 11 items passed, 124 s
    figures: ... die_area_um2=5.3776e+06 ... power_mw=29.085 period_ns=8.3167 setup_slack_ns=1.0283 hold_slack_ns=0.051361 ...
    SIGNOFF PASS hoopoe_cm-reduced: 31 passed; not applicable: rebuilt, levels, record
    handoff timing: 6 modes and corners within 0.010 ns of the sign-off in build/handoff/base, at most 0.04 ps apart
    handoff timing: 6 modes and corners within 0.010 ns of the sign-off in build/handoff/reduced, at most 0.04 ps apart
    HANDOFF CHECK PASS: base reduced
    15 passed, 0 failed

==========================  ==========  ==========
figure                      base        reduced
==========================  ==========  ==========
setup slack (ns)            0.968       1.028
hold slack (ns)             0.068       0.051
die area (um2)              5,743,686   5,377,555
clk port skew, slow (ns)    0.069       0.190
IR drop VDD / VSS (%)       0.045 /     0.052 /
                            0.084       0.055
power, workload (mW)        29.24       29.08
placed cells                34,047      33,998
cell area (um2)             643,450     644,335
frozen logic changes        0           0
DRC and router markers      0           0
==========================  ==========  ==========

Setup moved by +9 ps on the base revision and not at all on the reduced one against signoff-3, and hold by +5 and
-1 ps, all from the detailed routes that the lower reserve gave. The worst paths of each corner are in
runs/timing-signoff-4.rst. The record check is not applicable in a run with ``--record``, which wrote
runs/signoff.csv; the release run checks the new file.

The whole run leaves out the decks' extra rules (``[decks] extra_rules = false``). They were run apart, with
``--only drc`` and a copy of the configuration that sets them, on the same layouts, and passed on both
(runs/release-1.0.rst). Metal density was not checked on either revision.
