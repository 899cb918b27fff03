release-1.2: the runs of ECO 1
==============================

Two whole runs made release 1.2, on a fresh clone with an empty build folder (a link to an empty cache folder) and
an empty environment but ``PATH`` and ``HOME``. Each signs off the ECO revisions ``base-eco1`` and
``reduced-eco1`` with ``signoff/hoopoe_cm_eco1.toml``.

signoff-7, the record run
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit b37a274 took 107 minutes on the 15 cores and ended "25 passed, 1
failed". It rebuilt both routed layouts of release 1.1 from the locked RTL, and their DEF hashes equal the ones that
release 1.1's sign-off recorded (``eco-start-check``, ``f5b565c9`` and ``c34c7f12``). The ECO stage then wrote the
same DEF as the development runs of runs/eco1-1.rst (``849f6f38`` and ``6350aba7``), and wrote it again in a scratch
folder (``eco-rerun-check``). Every own check passed on all four revisions, and both ECO revisions got SIGNOFF
PASS::

   PASS  frozen       6 of 6 items passed, 508 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       19 of 19 items passed, 166 s
   SIGNOFF PASS hoopoe_cm-base-eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS hoopoe_cm-reduced-eco1: 31 passed; not applicable: rebuilt, levels, record

The record check is not applicable in a run that writes the record. The frozen check counted 0 cells added,
removed, resized or moved in both revisions, and 25 and 26 nets rerouted.

The one failure is the hand-off check of ``reduced-eco1``, as review finding E1 foresaw. Every other item passed on
both revisions, among them the abstract, the netlist compare, the links of all twelve views and the pin-access test
(354 of 354 pins, 0 markers). Through the slow-corner views the worst output setup slack of ``reduced-eco1`` reads
13.1 ps below the netlist's, the same figure as release 1.1's reduced revision::

   handoff views: FAIL func slow_1p08V_125C worst output setup 2.3929 ns through the view, 2.4060 ns from the netlist
   handoff views: FAIL shift slow_1p08V_125C worst output setup 21.7762 ns through the view, 21.7893 ns from the netlist
   handoff timing: 2 checks of 6 modes and corners failed in build/handoff/reduced-eco1
   HANDOFF CHECK PASS: base-eco1
   HANDOFF CHECK FAIL: reduced-eco1, 1 checks failed

Its cause lies in the frozen layout, not in the hand-off scripts (runs/views-1.rst), and it is listed in
signoff/pending. ``base-eco1`` came within 4.96 ps, as the base revision of release 1.1 did.

========================  =====================  =====================
figure                    base-eco1              reduced-eco1
========================  =====================  =====================
setup, slow corner        +1.090 ns              +1.140 ns
hold, fast corner         +0.027 ns              +0.065 ns
cells added, moved        0, 0                   0, 0
nets rerouted             25                     26
utilization over the L    43.70%                 47.92%
IR drop, worst rail       0.044%                 0.066%
power, workload           29.63 mW               29.58 mW
spares left               213 in 19 groups       225 in 20 groups
chain 1                   825 flops              825 flops
views, largest offset     4.96 ps                13.09 ps
========================  =====================  =====================

The decks' extra rules
----------------------

The sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells. They ran apart on the ECO
layouts, which are byte for byte those of signoff-7, with ``--only drc`` and a copy of the ECO configuration that
sets ``[decks] extra_rules = true``, and passed on both (5,141 s and 4,800 s)::

   PASS  drc          3 of 3 items passed, 5141 s
   PASS  drc          3 of 3 items passed, 4800 s

release-1.2, the release bars
-----------------------------

After signoff-7's runs/signoff.csv was committed and the documents written, commit 9fa8440 was named release 1.2. In
the same clone, checked out at that commit, ``make signoff-run SIGNOFF_FLAGS=--release`` ran the whole sign-off of
each ECO revision with the release bars, against the committed record, in 47 minutes. The build folder was the
clone's own from signoff-7, and 9fa8440 differs from b37a274 only in documents, run records and the row of signoff/pending, so no
layout stage was rebuilt. The project's own checks and the hand-off check were not run again, since their inputs had
not changed. signoff/pending holds the one row of the reduced revision's hand-off, a key of the project's own, which
the sign-off does not judge::

   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       19 of 19 items passed, 187 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoopoe_cm-base-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS hoopoe_cm-reduced-eco1: 32 passed; not applicable: rebuilt, levels
