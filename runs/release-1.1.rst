release-1.1: the release runs of 90fd680
========================================

Three whole runs made release 1.1, each on a fresh clone with an empty build folder (a link to an empty cache folder)
and an empty environment but ``PATH`` and ``HOME``.

signoff-5, the first clean build
--------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 0f014ab signed off both revisions (setup +1.186 and +1.106 ns, hold
+0.045 and +0.064 ns), but its hand-off check failed on both. Two faults showed:

::

    handoff timing: func  slow_1p08V_125C  setup    1.1857 ns (sign-off    1.1857), ..., 221 unannotated: FAIL
    handoff views: FAIL func slow_1p08V_125C worst output setup 2.4030 ns through the view, 2.4306 ns from the netlist
    handoff views: func  slow_1p08V_125C  ..., single ports at most 27.62 ps apart: FAIL

The 221 drivers without parasitics were the open outputs of the base revision's 221 spare cells, which have no net
to extract. The hand-off timing and the timing record now leave drivers that reach no load out of that count
(checks/annotation.tcl). The views timed every port of the base revision 12 to 28 ps away from the netlist, as if its
clock arrived about 20 ps later. The ``clk`` pin carried 0.11 pF (0.028 pF in release 1.0), because the tree builder
had put the root buffer 950 um from the pin, and a view gives that wire as a lumped pin load. A ``sg13g2_buf_16``
beside each clock pin now drives the tree (flow/cts.tcl). Moving the root buffer to the pin after the tree was built
also matched the views, but tripled the base revision's spread and was not kept. signoff-5's runs/signoff.csv was not
committed.

signoff-6, the record run
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit b265b92 took 82 minutes on the 15 cores, with the decks' extra
rules running beside it from its 25th minute. Synthesis gave 25,706 cells, and both layouts came out identical to
the layouts built in the working tree at the same commit (equal DEF hashes).

===================  ======================================================================================
step                 result
===================  ======================================================================================
equivalence          the placed, stitched netlist with its spare cells equal to the RTL
floorplan checks     passed on both routed revisions, 43.70% and 47.92% of the L core
kept pins            289 identical, 65 south pins moved by 120.96 um
scan shift           eight chains traced and shifted on both revisions, no mismatch
four-state reset     RTL and both routed netlists, outputs known and zero from reset
clock trees          every SRAM clock ahead of its read registers, least margin 0.119 ns (base, fast)
spare cells          221 and 233 spares listed, every output open and every input tied
survivor proofs      both surviving mutants proved invisible at the ports
hand-off             passed on base, failed on reduced (views, see below); pin access passed on both
===================  ======================================================================================

Both revisions passed every check that applies, the outline goal and the faults included, and the run renewed
runs/signoff.csv::

    PASS  frozen       3 of 3 items passed, 85 s
    PASS  lvs          10 of 10 items passed, 1185 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 155 s
    figures: ... synth_cells=25706 die_area_um2=5.7437e+06 ... power_mw=29.627 ... setup_slack_ns=1.0902 hold_slack_ns=0.026733
    SIGNOFF PASS hoopoe_cm-base: 31 passed; not applicable: rebuilt, levels, record
    PASS  frozen       3 of 3 items passed, 116 s
    PASS  faults       11 of 11 items passed, 125 s
    figures: ... synth_cells=25706 die_area_um2=5.3776e+06 ... power_mw=29.582 ... setup_slack_ns=1.1397 hold_slack_ns=0.064775
    SIGNOFF PASS hoopoe_cm-reduced: 31 passed; not applicable: rebuilt, levels, record

The hand-off check passed on the base revision and failed on the reduced one:

::

    handoff views: func  slow_1p08V_125C  ..., single ports at most 4.96 ps apart: pass
    pin access: PASS 354 of 354 pins, 0 markers
    HANDOFF CHECK PASS: base
    handoff views: FAIL func slow_1p08V_125C worst output setup 2.3934 ns through the view, 2.4065 ns from the netlist
    handoff views: FAIL shift slow_1p08V_125C worst output setup 21.7767 ns through the view, 21.7898 ns from the netlist
    pin access: PASS 354 of 354 pins, 0 markers
    HANDOFF CHECK FAIL: reduced, 1 checks failed
    15 passed, 1 failed

The reduced revision's views time every port as if its clock arrived 6 to 13 ps later than the sign-off's timer
has it, and its slow-corner output setup slack falls 13.1 ps short of the netlist's, against the 10 ps that the
check allows. The base revision's come within 5.0 ps. The difference follows the clock tree's insertion delay, 2.17
ns in the reduced revision against 1.75 ns. Views written with the open timer's own model writer put the input hold
figures 200 ps off, so the views stay those of the router. This stays open (doc/release.rst).

release-1.1, the release bars
-----------------------------

After signoff-6's runs/signoff.csv was committed and the documents written, commit 90fd680 was named release 1.1. In
the same clone, checked out at that commit, ``make signoff-run SIGNOFF_FLAGS=--release`` ran the whole sign-off of each
revision with the release bars, against the committed record, in 49 minutes. The build folder was the clone's own
from signoff-6, and 90fd680 differs from b265b92 only in documents, pictures and run records, so no layout stage
was rebuilt. The project's own checks and the hand-off check were not run again, since their inputs had not changed
since signoff-6. Nothing was pending, and signoff/pending does not exist::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 135 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoopoe_cm-base: 32 passed; not applicable: rebuilt, levels
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 153 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hoopoe_cm-reduced: 32 passed; not applicable: rebuilt, levels

The figures are those of signoff-6 to the last digit.

Figures against release 1.0
---------------------------

==========================================  ==================  ==================  ==================  ==================
figure                                      base 1.0            base 1.1            reduced 1.0         reduced 1.1
==========================================  ==================  ==================  ==================  ==================
setup, slow corner                          +0.968 ns           +1.090 ns           +1.028 ns           +1.140 ns
hold, fast corner                           +0.068 ns           +0.027 ns           +0.051 ns           +0.065 ns
overflow at the first global route          184 tracks          8 tracks            186 tracks          11 tracks
``clk`` spread, slow corner                 0.548 ns            0.389 ns            0.267 ns            0.377 ns
synthesized cells                           25,854              25,706              25,854              25,706
placed cells                                34,047              33,466              33,998              34,018
utilization over the L core                 43.64%              43.70%              47.78%              47.92%
power, workload run                         29.24 mW            29.63 mW            29.08 mW            29.58 mW
worst static IR drop                        0.084% (VSS)        0.044% (VSS)        0.055% (VSS)        0.066% (VSS)
==========================================  ==================  ==================  ==================  ==================

The kit's extra DRC rules
-------------------------

The sign-off leaves the kit's extra DRC rules out of a release over 10,000 cells. They ran apart on the layouts of
signoff-6, with ``--only drc`` and a copy of the configuration that sets ``[decks] extra_rules = true``:

::

    PASS  drc          3 of 3 items passed, 4711 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  drc          3 of 3 items passed, 4292 s

The first line is the base revision's, the last the reduced revision's. Both ran beside signoff-6 and the release run.

Metal density was not checked, and the release ships no fill.
