release-1.4: the runs of release 1.4
====================================

Two whole runs make release 1.4, on a fresh clone with an empty build folder (a link to an empty cache folder). Each
signs off the base and reduced revisions with ``signoff/hoopoe_cm.toml``, whose goals are release 1.3's.

signoff-9, the record run
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 4d57f68 took 90 minutes on the 15 cores and ended "21 passed, 0
failed". It synthesized the RTL (23,788 cells), laid out both revisions to GDS, proved the placed netlist equal to
the RTL, ran every own check and both whole sign-offs, checked the grid's current density from the sign-off's
files, and then wrote the hand-off and checked it. Both revisions got SIGNOFF PASS::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 221 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hoopoe_cm-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS hoopoe_cm-reduced: 31 passed; not applicable: rebuilt, levels, record

Its DEFs equal those of the layouts that the records of this release measured in the working build (sha256
``3780c071`` and ``420ac24d``), and its GDS files hold the same geometry (KLayout's layout comparison). The own
checks gave::

   note: routed utilization 43.37% is below the aim of 43.5%, against the requirement's 44.0%
   utilization: 47.65% of the L core (3862047 um2), 639623 um2 of cells, 1200819 um2 of macros; planned 47.19%
   kept pins: 289 identical, 65 south pins moved by 120.96 um
   release pins: 354 pins, 354 identical to release-1.3_base.txt
   release pins: 354 pins, 354 identical to release-1.3_reduced.txt
   clock: base slow, clk 1.626 to 1.782 ns (spread 0.155, mean 1.717), cmd_clk spread 0.079 ns, 8 of 8 SRAM clocks
     at least 0.10 ns before their earliest read register (least margin 0.916 ns), worst tree slew 0.181 ns, 0 clock
     nets round the SRAM stack, 0 faults
   clock: reduced slow, clk 1.734 to 1.891 ns (spread 0.158, mean 1.827), cmd_clk spread 0.018 ns, 8 of 8 SRAM
     clocks at least 0.10 ns before their earliest read register (least margin 1.056 ns), worst tree slew 0.221 ns,
     0 clock nets round the SRAM stack, 0 faults
   overflow: base, first global route 6 tracks on 5 gcell edges, limit 8
   overflow: reduced, first global route 4 tracks on 3 gcell edges, limit 11
   grid current: base VSS: worst ratio 0.1775 on Metal1 (grid) at (1443.8400, 1451.5200), 264918 segments, 0 over
     the limit
   grid current: reduced VDD: worst ratio 0.1938 on Metal1 (cell pins) at (2008.6600, 526.0900), 256565 segments,
     0 over the limit

The hand-off check passed on both revisions, the pin-access test included (354 of 354 pins, 0 markers, on both). The
worst slack of each port group through the views lies within 4.83 ps (base) and 4.34 ps (reduced) of the netlist's,
against the 10 ps allowed. Single ports, which the check reports but does not bound, lie within 6.32 and 10.88 ps;
the largest is the setup of ``scan_in[4]`` of the reduced revision at the slow corner::

   handoff views: func  slow_1p08V_125C  input setup 2.9476 ns (netlist 2.9479), input hold 0.2768 ns (netlist
     0.2768), output setup 2.2814 ns (netlist 2.2855, sign-off 2.2855), output hold 0.4294 ns (netlist 0.4275,
     sign-off 0.4275), single ports at most 10.88 ps apart: pass
   HANDOFF CHECK PASS: base reduced
   21 passed, 0 failed

==============================  ==================  ==================
figure                          base                reduced
==============================  ==================  ==================
power, workload                 20.20 mW            20.58 mW
clock power                     5.78 mW             6.07 mW
sequential, logic, SRAM power   10.13, 1.06, 3.23   10.11, 1.18, 3.23
setup, slow corner              +1.586 ns           +1.269 ns
hold                            +0.087 ns           +0.049 ns
utilization over the L          43.37%              47.65%
placed cells                    31,826              32,484
spares                          297 (12 flops)      313 (13 flops)
first global-route overflow     6 tracks            4 tracks
IR drop, worst rail             0.120%              0.120%
grid current, largest ratio     0.178               0.194
``clk`` spread, slow            0.155 ns            0.158 ns
least SRAM margin, slow, fast   0.916, 0.379 ns     1.056, 0.435 ns
views, worst slack offset       4.83 ps             4.34 ps
views, single ports             6.32 ps             10.88 ps
==============================  ==================  ==================

The function checks covered 463 of 463 lines and 149 of 149 branches and caught 30 of 30 mutants and 17 of 20 in
control logic, the same survivors as release 1.3's, and all nineteen faults were caught. The sign-off's clock skew
figure is 0.156 and 0.158 ns.

CI, ``bash .ci/run`` with an empty environment on a fresh clone of commit 4d57f68, passed its 7 steps in 4 min 40 s.

The release bars
----------------

``make signoff-run SIGNOFF_FLAGS=--release`` ran at commit eff47e1 on the layouts of signoff-9, in the same clone, in
43 minutes. That commit differs from 4d57f68 only in documents, pictures, run records and runs/signoff.csv. Both
revisions got SIGNOFF PASS with 32 checks, the record check against the renewed runs/signoff.csv included::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoopoe_cm-base: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS hoopoe_cm-reduced: 32 passed; not applicable: rebuilt, levels

Commit eff47e1 is release 1.4. ``bash .ci/run`` with an empty environment on a fresh clone of it passed its 7
steps in 4 min 43 s.

The decks' extra rules
----------------------

The sign-off leaves the kit's extra DRC rules out of a release of over 10,000 cells. They ran apart, with ``--only
drc`` and a copy of ``signoff/hoopoe_cm.toml`` that sets ``extra_rules = true`` kept in the build folder, on the
working build's layouts, whose DEFs equal signoff-9's and whose GDS files hold the same geometry. They ran beside
signoff-9. Both passed::

   PASS  drc          3 of 3 items passed, 4263 s      (base)
   PASS  drc          3 of 3 items passed, 3986 s      (reduced)

Not run
-------

Each figure is from one draw. No seed was varied for the layouts that ship; the strip record's attempts name their
seeds (runs/strip-1.rst).
