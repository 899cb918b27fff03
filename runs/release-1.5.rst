release-1.5: the runs of release 1.5
====================================

Release 1.5 adds the derivative ``hoopoe_cm5`` beside ``hoopoe_cm``. Each whole run below rebuilt all three layouts
from a fresh clone with an empty build folder (a link to an empty cache folder) and signed them off with
``signoff/hoopoe_cm.toml`` (base and reduced) and ``signoff/hoopoe_cm5.toml``.

signoff-10, the first clean run
-------------------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit 00a938d took 98 minutes on the 15 cores and ended "21 passed, 1
failed" for ``hoopoe_cm`` and "16 passed, 0 failed" for the derivative. Its clone stood outside the workspace, where
the sign-off finds no locked limits, so the lock check was not applicable in its three whole runs. All three got
SIGNOFF PASS with 30 checks::

   SIGNOFF PASS hoopoe_cm-base: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS hoopoe_cm-reduced: 30 passed; not applicable: lock, rebuilt, levels, record
   SIGNOFF PASS hoopoe_cm5: 30 passed; not applicable: lock, rebuilt, levels, record

The synthesized netlist of ``hoopoe_cm`` had release 1.4's sha256 (``245788e8``), its two DEFs were signoff-9's
(``3780c071``, ``420ac24d``), and every figure that its record wrote to runs/signoff.csv equalled release 1.4's. The
one failure is the hand-off check of the reduced revision, on the single-port bound that this release adds::

   handoff views: func  slow_1p08V_125C  input setup 2.9476 ns (netlist 2.9479), input hold 0.2768 ns (netlist
     0.2768), output setup 2.2814 ns (netlist 2.2855, sign-off 2.2855), output hold 0.4294 ns (netlist 0.4275,
     sign-off 0.4275), single ports at most 10.88 ps apart: FAIL

It stands in signoff/pending (runs/views-2.rst). The derivative's layout is floorplan F6 of runs/floorplan-5.rst
(DEF ``35907b1c``, the working build's). Its own checks gave::

   utilization: 43.79% of the L core (5081944 um2), 724174 um2 of cells, 1501024 um2 of macros; planned 43.75%
   scan: chain 7 length 426, 1462 bits compared, 0 mismatches
   reset: 322 cycles checked after reset acted, 0 with unknown outputs, 0 not zero
   clock: hoopoe_cm5 base slow, clk 1.747 to 1.924 ns (spread 0.177, mean 1.827), cmd_clk spread 0.052 ns, 10 of 10
     SRAM clocks at least 0.10 ns before their earliest read register (least margin 1.044 ns), worst tree slew
     0.181 ns, 0 clock nets round the SRAM stack, 0 faults
   clock: hoopoe_cm5 base fast, clk 0.739 to 0.855 ns (spread 0.116, mean 0.804), cmd_clk spread 0.034 ns, 10 of 10
     SRAM clocks at least 0.10 ns before their earliest read register (least margin 0.430 ns), worst tree slew
     0.102 ns, 0 clock nets round the SRAM stack, 0 faults
   overflow: base, first global route 6 tracks on 6 gcell edges, limit 8; most in 50 um squares: 3 V at (1700,
     800), 2 V at (1600, 1200), 1 H at (900, 800)
   trunk: hoopoe_cm5 base, 27 nets of clock_trunk, 1100 shapes; beyond 4.000 um of their pins least wire width
     0.400 um and least spacing 0.420 um; within it 474 shapes under the width and 85 under the spacing, least
     0.160 and 0.200 um; 0 faults
   grid current: base VSS: worst ratio 0.2220 on Metal1 (cell pins) at (1741.9600, 831.8700), 311575 segments, 0
     over the limit
   handoff timing: 6 modes and corners within 0.010 ns of the sign-off in build/cm5/handoff/base, the netlist at
     most 0.05 ps apart, the views' worst slacks 4.17 ps and single ports 9.03 ps
   pin access: PASS 354 of 354 pins, 0 markers
   16 passed, 0 failed

=============================  ===================  ==============================
figure                         ``hoopoe_cm5``       target
=============================  ===================  ==============================
setup, slow corner             +1.457 ns            at least +0.9 ns
hold                           +0.068 ns            met
workload power                 21.90 mW             at most 26.6 mW
clock power                    6.78 mW
die over cells and macros      3.0989               3.08 to 3.125
synthesized cells              29,041               at most 64,000
placed cells                   38,498
spares                         311 (0.81%)          about 1%, missed
IR drop, worst rail            0.101%               at most 2%
latency, throughput            18 cycles, 3.000     at most 24 cycles, 3.000
=============================  ===================  ==============================

The function checks of the derivative covered 100% of lines and branches and caught every mutant, all of those in
control logic included, and all nineteen faults. The spare check of that commit did not bound the share. Its 311
spare cells are 0.81% of the 38,498 placed cells that the sign-off counts, against about 1%, and the check that now
bounds them fails on this layout (``FAIL: spares are 0.81% of 38498 placed cells, outside 0.90 to 1.10%``).
runs/spares-2.rst gives the cause and three attempts, none of which met every other target, so this layout ships
and the share stands in signoff/pending.

signoff-11, stopped
-------------------

After runs/spares-2.rst's attempt b, ``make signoff SIGNOFF_FLAGS=--record`` ran again at commit 053b8eb from a fresh
clone, this time inside the workspace, so the lock check applied. It rebuilt ``hoopoe_cm`` with the same netlist and
DEFs (``245788e8``, ``3780c071``, ``420ac24d``) and signed both revisions off with 31 checks, the lock included, and
the same single-port failure of the reduced revision::

   SIGNOFF PASS hoopoe_cm-base: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS hoopoe_cm-reduced: 31 passed; not applicable: rebuilt, levels, record
   HANDOFF CHECK FAIL: reduced, 1 checks failed

The derivative's layout of attempt b (DEF ``26aef79e``) then failed its clock report with a trunk input slew of 0.322
ns and two clock nets routed round the SRAM stack, and the run was stopped during its whole sign-off. The flow went
back to F6 (commit 8d6ffc0), which the working build rebuilt to DEF ``35907b1c`` again, and signoff-10 stands as the
record run of release 1.5. Its derivative's figures are those of the release.

The release bars
----------------

``make signoff-run SIGNOFF_FLAGS=--release`` and ``make DESIGN=hoopoe_cm5 signoff-run SIGNOFF_FLAGS=--release`` ran at
commit f6e3dfd on the layouts of signoff-10, in the same clone, moved into the workspace so that the lock applied,
in 43 minutes. That commit differs from 00a938d in documents, run records, runs/signoff.csv and signoff/pending, in
the spare check's new bound, in ``make handoff``, and in ``flow/spares.tcl`` only by a change and its revert, so it
builds the same layouts. All three got SIGNOFF PASS with 32 checks, the lock and the record check against
signoff-10's figures included::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoopoe_cm-base: 32 passed; not applicable: rebuilt, levels
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hoopoe_cm-reduced: 32 passed; not applicable: rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hoopoe_cm5: 32 passed; not applicable: rebuilt, levels

Commit f6e3dfd is release 1.5. ``bash .ci/run`` with an empty environment on a fresh clone of it passed its 8 steps
in 4 min 39 s.

The decks' extra rules
----------------------

The sign-off leaves the kit's extra DRC rules out of a design of over 10,000 cells. They ran apart, with ``--only
drc`` and a copy of ``signoff/hoopoe_cm5.toml`` that sets ``extra_rules = true`` kept in the build folder, on the
working build's derivative layout, whose DEF equals signoff-10's (``35907b1c``). It passed::

   PASS  drc          3 of 3 items passed, 2953 s

They passed on attempt b of runs/spares-2.rst as well (2,988 s), which does not ship. ``hoopoe_cm``'s layouts are
release 1.4's, on which they passed in that release, and were not run again.

Not run
-------

Each figure is from one draw. The decks' extra rules ran apart from the whole runs. Metal density is not checked.
