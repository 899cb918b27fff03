release-1.3: the runs of release 1.3
====================================

Two whole runs make release 1.3, on a fresh clone with an empty build folder (a link to an empty cache folder). Each
signs off the base and reduced revisions with ``signoff/hoopoe_cm.toml``, whose goals are those of this release.

signoff-8, the record run
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 2c90a67 took 92 minutes on the 15 cores and ended "18 passed, 0 failed".
It synthesized the RTL (23,788 cells), laid out both revisions to GDS, proved the placed netlist equal to the RTL, ran
every own check and both whole sign-offs, and then wrote the hand-off and checked it. Both revisions got SIGNOFF PASS::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 242 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoopoe_cm-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS hoopoe_cm-reduced: 31 passed; not applicable: rebuilt, levels, record

The own checks gave::

   note: routed utilization 43.43% is below the aim of 43.5%, against the requirement's 44.0%
   utilization: 47.75% of the L core (3862047 um2), 643290 um2 of cells, 1200819 um2 of macros; planned 47.19%
   kept pins: 289 identical, 65 south pins moved by 120.96 um
   release pins: 354 pins, 354 identical to release-1.2_base.txt
   clock: base slow, clk 1.530 to 1.785 ns (spread 0.255, mean 1.662), cmd_clk spread 0.073 ns, 8 of 8 SRAM clocks
     at least 0.10 ns before their earliest read register (least margin 0.828 ns), worst tree slew 0.185 ns, 0 clock
     nets round the SRAM stack, 0 faults
   clock: reduced slow, clk 1.549 to 1.876 ns (spread 0.328, mean 1.776), cmd_clk spread 0.027 ns, 8 of 8 SRAM
     clocks at least 0.10 ns before their earliest read register (least margin 1.074 ns), worst tree slew 0.192 ns,
     0 clock nets round the SRAM stack, 0 faults

The hand-off check passed on both revisions, the pin-access test included (354 of 354 pins, 0 markers, on both). Its
views now agree with the netlist within 6.15 ps (base) and 4.62 ps (reduced) at every mode and corner, against the
10 ps allowed, where release 1.2's reduced revision read 13.1 ps. The buffer against each clock pin closes review
E1::

   handoff views: func  slow_1p08V_125C  input setup 2.6664 ns (netlist 2.6680), input hold 0.2151 ns (netlist
     0.2169), output setup 2.4150 ns (netlist 2.4192, sign-off 2.4192), output hold 0.5950 ns (netlist 0.5937,
     sign-off 0.5937), single ports at most 4.62 ps apart: pass
   HANDOFF CHECK PASS: base reduced
   18 passed, 0 failed

==============================  ==================  ==================
figure                          base                reduced
==============================  ==================  ==================
power, workload                 20.04 mW            20.47 mW
clock power                     5.60 mW             5.94 mW
sequential, logic, SRAM power   10.13, 1.08, 3.23   10.08, 1.22, 3.23
setup, slow corner              +1.595 ns           +1.695 ns
hold, fast corner               +0.076 ns           +0.069 ns
utilization over the L          43.43%              47.75%
placed cells                    32,118              31,896
spares                          297 (12 flops)      313 (13 flops)
first global-route overflow     8 tracks            135 tracks
IR drop, worst rail             0.123%              0.121%
``clk`` spread, slow            0.255 ns            0.328 ns
least SRAM margin, slow, fast   0.828, 0.348 ns     1.074, 0.453 ns
views, largest offset           6.15 ps             4.62 ps
==============================  ==================  ==================

The first global route of each revision is in ``build/layout/REVISION/logs/5_global_route.log``, and its last
overflow line before the congestion report is the figure above. The reduced revision's overflow lies in the strip
between the pair and the notch (86% of it from x = 1,500 to 1,550 um), where its own nets and the pair's crossbar
windows meet the trunk's channel leg.

CI, ``bash .ci/run`` with an empty environment on a fresh clone of commit 2c90a67, passed its 7 steps in 4 min 40 s.

The release bars
----------------

``make signoff-run SIGNOFF_FLAGS=--release`` ran at commit 3bce1b2 on the layouts of signoff-8, in the same clone, in 43 minutes.
That commit differs from 2c90a67 only in documents, pictures, run records, runs/signoff.csv and signoff/pending.
Both revisions got SIGNOFF PASS with 32 checks, the record check against the renewed runs/signoff.csv included::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoopoe_cm-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS hoopoe_cm-reduced: 32 passed; not applicable: rebuilt, levels

Commit 3bce1b2 is release 1.3. ``bash .ci/run`` with an empty environment passed its 7 steps there in 6 min 11 s,
with the extra rules below running beside it.

The decks' extra rules
----------------------

The sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells. They ran apart on the layouts
of signoff-8, with ``--only drc`` and a copy of ``signoff/hoopoe_cm.toml`` that sets ``extra_rules = true``, kept in
the build folder. Both passed::

   PASS  drc          3 of 3 items passed, 4415 s      (base)
   PASS  drc          3 of 3 items passed, 4142 s      (reduced)

Not run
-------

No seed or setting was varied for this release, so the overflow and spread figures are those of one draw. The clock
power of the planned tree alone on the netlist with 81 gates was not measured apart from the power changes.
