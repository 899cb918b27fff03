Releases
========

Release 1.5
-----------

Release 1.5 of hoopoe-cm is commit f6e3dfd, at which the release bars ran (runs/release-1.5.rst). It adds the derivative ``hoopoe_cm5``, which holds
``hoopoe_cm`` at ``NUM_SLOTS`` = 5 with ten SRAMs under a top of its own, in an L-shaped outline of its own with one
revision and its own sign-off configuration, ``signoff/hoopoe_cm5.toml``, which includes the locked limits of the
level. ``hoopoe_cm`` keeps release 1.4's RTL, constraints, pins, locked bench and layouts. Its synthesized netlist
has release 1.4's sha256 (``245788e8``), and its routed DEFs are signoff-9's (``3780c071`` and ``420ac24d``).
All three layouts were built from a clean checkout of commit 00a938d with an empty build folder and signed off by
``make signoff`` with ``--record`` (signoff-10), and again with the release bars at commit f6e3dfd, where all three
got SIGNOFF PASS with 32 checks, the lock and record checks included (runs/release-1.5.rst). The
derivative's spare cells are 0.81% of its placed cells against about 1%, and stand in signoff/pending with the
reduced revision's single-port hand-off offset and the base revision's utilization of 43.37%, so none of the three
layouts is signed off in full.

What changed from 1.4
~~~~~~~~~~~~~~~~~~~~~

- Function. ``rtl/hoopoe_cm5.v`` holds ``u_core``, ``hoopoe_cm`` at five slots, and changes no RTL of
  ``hoopoe_cm``. The reference model writes the derivative's cases to ``tests/cases/cm5/``, and its bench top,
  ``tb/hoopoe_cm5_tb.sv``, instantiates ``hoopoe_cm5`` and the shared bench module at five slots. Its twelve runs
  are those of ``hoopoe_cm`` with cases at five slots, and add five clusters in each projection, six and more with
  the overflow bits and the report, a mask write over all five slots in mid-traffic and each reset alone in
  mid-traffic with an access in the first cycle after it. The specification and doc/interface.rst give every rule
  that depends on ``NUM_SLOTS`` at five slots.
- Timing at five slots. The cones that grow with the slots (cluster finder, allocator, declustering, sorter) keep
  more than 1.1 ns at placement at the slow corner (runs/floorplan-5.rst), so no register was added and the
  latency stays 18 cycles.
- Layout of the derivative (runs/floorplan-5.rst, runs/clock-tree-5.rst). The outline is sized by the same scripts
  from its netlist and release 1.4's measured growth: 3316.80 by 2079.00 um, the L core 5.082 mm2. Rows S and N of
  three and two stacked pairs in the north-west leg. ``flow/macros.tcl`` and ``flow/clock_trunk.tcl`` find the SRAMs,
  their groups and regions by query for both levels. The derivative's repair stages take the sign-off's slow-corner
  capacitance factor of 1.12 (review F3), and ``hoopoe_cm`` keeps its repair as in release 1.4, so that its layouts
  stay identical.
- Spare cells (runs/spares-2.rst). The spare check bounds the spares at 0.90 to 1.10% of the placed cells, with a
  negative run. The derivative's 311 spares are 0.81% of its routed cells, and three finer rules for its logic
  groups each failed another target, so the share stands in signoff/pending.
- Checks. Every own check takes the level, its revisions and its core instance, and runs on the derivative. The
  hand-off check bounds every single port's slack through the views at 10 ps of the netlist's (review F2), with a
  negative run, and ``make handoff-input-drive-REVISION`` measures a port's input net against its view.
- Build and CI. ``make signoff`` and ``make ci`` run the derivative's steps after those of ``hoopoe_cm``, in
  ``build/cm5``. ``make handoff`` writes the derivative's views under ``build/cm5/handoff``.
- Documents. The README keeps one small layout picture and a short status, with the derivative's own column, and the
  clock pictures move to the specification's Clock tree section (review F1).

What ships
~~~~~~~~~~

Release 1.4's hand-off of ``hoopoe_cm``, whose layouts are unchanged, and the same set of files for ``hoopoe_cm5``
(:doc:`integration`): GDS, DEF, abstract LEF, netlist, the sign-off's parasitics, Liberty views of both modes and
stand-alone constraints at three corners, and the sign-off report, all named ``hoopoe_cm5``. Its pins keep
``hoopoe_cm``'s edges and order (doc/pins_cm5.rst).

The locked limits gained the derivative's file after release 1.4. A sign-off of an earlier release from its own
commit is judged with the locked files of that release, and its layouts are unaffected.

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures of ``hoopoe_cm5`` from signoff-10 and the project's own checks of the same layout. Those of ``hoopoe_cm``
are release 1.4's, which signoff-10 reproduced on the same layouts (README.rst gives them side by side).

==========================================  ==========================  ==========================
target                                      requirement                 ``hoopoe_cm5``
==========================================  ==========================  ==========================
setup, slow corner                          at least +0.9 ns            +1.457 ns
hold, slow and fast corners                 met                         +0.068 ns
port budgets, both modes                    met                         met
latency, throughput                         at most 24 cycles, 3.000    18 cycles, 3.000
workload power (sign-off)                   at most 26.6 mW             21.90 mW
clock power (sign-off)                      no target                   6.78 mW
``clk`` spread, slow corner                 at most 0.20 ns             0.177 ns
``cmd_clk`` spread, slow corner             at most 0.10 ns             0.052 ns
slew inside the trees, slow corner          at most 0.30 ns             0.181 ns
SRAM clock early margin, slow               at least 0.10 ns            1.044 ns
SRAM clock early margin, fast               at least 0.10 ns            0.430 ns
clock nets round the SRAM stack             none                        none
static IR drop per rail                     at most 2%                  0.101%
grid current against the LEF's DC limits    within                      0.222 of the limit
first global-route overflow                 at most 8 tracks            6 tracks
spare cells                                 about 1%                    311 (0.81%, missed)
utilization over the L core, routed         43.5 to 44.0%               43.79%
die over cells and macros                   3.08 to 3.125               3.099
cells, synthesized                          at most 64,000              29,041
hand-off check                              passes                      passes (9.03 ps)
Metal1 to Metal5 for signals                met                         met
DRC, LVS, antennas, router markers          none                        none
==========================================  ==========================  ==========================

The function checks of the derivative covered 100% of its lines and branches and caught every mutant, 20 of 20 in
control logic, and all nineteen faults.

Open items
~~~~~~~~~~

1. The hand-off check of ``hoopoe_cm``'s reduced revision fails the single-port bound that this release adds: the
   setup of ``scan_in[4]`` at the slow corner reads 10.88 ps pessimistic through the view, with 3.0 ns of slack. The
   view gives the chip's driver the port's 576 um input net as a lumped pin load (runs/views-2.rst). The layout is
   release 1.4's and is kept, so the row stands in signoff/pending, and that revision is not signed off in full.
2. The derivative's 311 spare cells are 0.81% of its placed cells, against about 1% and the spare check's 0.90%.
   Three finer rules for its logic groups gave 0.93 to 1.00%, but two overflowed the first global route by 14 tracks
   and the third failed the clock report, with two clock nets routed round the SRAM stack (runs/spares-2.rst). The
   share stands in signoff/pending, and the derivative is not signed off in full.
3. The derivative's first global route overflows by 6 tracks against the limit of 8, on the strip beside the
   notch at the lower pair, row N's gap under the notch and row N's west end. Two of the three layouts of
   runs/spares-2.rst overflowed by 14 there, so the margin is one draw's. Detailed routing ends with no marker.
4. ``hoopoe_cm`` keeps its repairs on the flow's nominal capacitance, so its reduced revision's setup stays +1.269 ns
   where the flow reads +1.671 ns. Only the derivative's repairs take the sign-off's factor of 1.12.
5. The base revision of ``hoopoe_cm`` fills 43.37% of the L core, and the floorplan check fails a routed base
   revision below 43.5%. The power changes of release 1.3 freed cell area inside the frozen outline, which is not
   padded back (runs/utilization-1.rst). The miss stands in signoff/pending, and that revision is not signed off in
   full.
6. The control mutants of ``hoopoe_cm`` are 17 of 20, each survivor proved invisible at the ports. The derivative's
   survivor and idle-slot proofs run at five slots.
7. The sign-off holds nets with a non-default rule to the LEF's spacing. ``make check-trunk-rule`` measures the rule
   on the routed wires of all three layouts.
8. Metal density is not checked, the IR figures are the block's own drop, and the fast corner's clock spread is not
   balanced on its own.
9. The decks' extra rules are outside the whole runs and ran apart (runs/release-1.5.rst).
10. Each layout is one draw.

Release 1.4
-----------

Release 1.4 of hoopoe-cm is commit eff47e1. It lays out both outlines again from the netlist of release 1.3 and
closes the three targets that release 1.3 left in signoff/pending, each at its cause. The RTL, the constraints, the
pins and the locked bench are release 1.3's, and no RTL changed. Both revisions were built from a clean checkout of
commit 4d57f68 with an empty build folder and signed off by ``make signoff`` with ``--record`` (signoff-9), and
again with the release bars at commit eff47e1, which differs from 4d57f68 only in documents, pictures, run records
and runs/signoff.csv. Both revisions got SIGNOFF PASS with 32 checks there, the record check included
(runs/release-1.4.rst). Release 1.3 is rebuilt from its own commit, 3bce1b2, by ``make signoff``.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

- Clock (runs/clock-tree-4.rst). The balance delays each early branch at its root, found from each region driver
  down by its measured arrival: a slower size first, then a balancing buffer. The ECO stage balances on the
  extracted parasitics with the capacitance scaled by the sign-off's slow-corner factor of 1.12, so that it sees
  what the sign-off sees. The ``clk`` spread at the slow corner falls from 0.255 and 0.328 ns to 0.155 and 0.158 ns.
- Routing of the reduced revision (runs/strip-1.rst). Its corridor at the west end of row N is 130 um wide from
  100 um below row N, and global routing keeps off Metal5 over the SRAMs of row N and the pair, a lane that nets
  reached only by climbing through row N's gap by the notch. The first global route overflows by 4 tracks, against
  135. The base revision is unchanged and overflows by 6.
- Checks. ``make clock-report`` bounds the ``clk`` spread by 0.20 ns and lists each clock's earliest and latest
  registers. ``make check-overflow`` sums the first global route's overflow against 8 and 11 tracks, from the report
  that the global route stage now keeps. ``make check-trunk-rule`` measures the trunk's rule on the routed wires
  (runs/trunk-rule-1.rst), and ``make grid-current`` compares every grid segment and via with the technology LEF's
  DC current density from the sign-off's segment currents (runs/grid-current-1.rst). ``make strip-table`` and
  ``make ir-worst`` measure. Each has a negative run. ``make check-release-pins`` compares with release 1.3's pins.
- Specification. The trunk rule's subsection says where the router keeps the rule and where it tapers at pins, in
  place of release 1.3's "twice the width and spacing" everywhere.

What ships
~~~~~~~~~~

``make handoff`` writes release 1.3's list of files for the base and reduced revisions. The pins and the outline are
those of release 1.3 (``make check-release-pins``). The netlist, GDS, DEF, parasitics and timing views are new, and
the integration notes give the new clock, power, IR and grid figures (:doc:`integration`).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from signoff-9 and the project's own checks of the same layouts, with release 1.3's (signoff-8) beside them.

==========================================  =========================  ==================  ==================  ==================  ==================
target                                      requirement                base 1.4            base 1.3            reduced 1.4         reduced 1.3
==========================================  =========================  ==================  ==================  ==================  ==================
``clk`` spread, slow corner                 at most 0.20 ns            0.155 ns            0.255 ns (missed)   0.158 ns            0.328 ns (missed)
first global-route overflow                 at most 8 / 11 tracks      6 tracks            8 tracks            4 tracks            135 (missed)
grid current against the LEF's DC limits    within                     0.178 of the limit  not measured        0.194 of the limit  not measured
workload power (sign-off)                   at most 26.6 mW            20.20 mW            20.04 mW            20.58 mW            20.47 mW
clock power (sign-off)                      within 5% of 1.3's         5.78 mW (+3.2%)     5.60 mW             6.07 mW (+2.2%)     5.94 mW
setup, slow corner                          at least +0.9 ns           +1.586 ns           +1.595 ns           +1.269 ns           +1.695 ns
hold, slow and fast corners                 met                        +0.087 ns           +0.076 ns           +0.049 ns           +0.069 ns
``cmd_clk`` spread, slow corner             at most 0.10 ns            0.079 ns            0.073 ns            0.018 ns            0.027 ns
slew inside the trees, slow corner          at most 0.30 ns            0.181 ns            0.185 ns            0.221 ns            0.192 ns
SRAM clock early margin, slow and fast      at least 0.10 ns           0.916, 0.379 ns     0.828, 0.348 ns     1.056, 0.435 ns     1.074, 0.453 ns
clock nets round the SRAM stack             none                       none                none                none                none
hand-off check                              passes                     passes (6.3 ps)     passes (6.2 ps)     passes (10.9 ps)    passes (4.6 ps)
static IR drop per rail                     at most 2%                 0.120%              0.123%              0.120%              0.121%
pins against release 1.3                    identical                  354 identical       354 (to 1.2)        354 identical       354 (to 1.2)
spare cells                                 at least 297 / 313         297 (0.93%)         297 (0.92%)         313 (0.96%)         313 (0.98%)
utilization over the L core                 as 1.3 / at most 48%       43.37% (below aim)  43.43% (below aim)  47.65%              47.75%
latency, throughput                         18 cycles, 3.000           18, 3.000           18, 3.000           18, 3.000           18, 3.000
DRC, LVS, antennas, router markers          none                       none                none                none                none
==========================================  =========================  ==================  ==================  ==================  ==================

The function checks are those of release 1.3's RTL and bench: 463 of 463 lines, 149 of 149 branches, 30 of 30
mutants and 17 of 20 in control logic, each of the three control survivors proved invisible at the ports by ``make
prove-survivors``, and all nineteen faults caught. The sign-off's clock skew figure is 0.156 and 0.158 ns.

The reduced revision's setup slack fell from +1.695 to +1.269 ns. Its worst path runs from
``u_framer.pivot_frame[20]`` to ``u_eta_finder.first_strip[8]`` through a ``nor2_1`` and a ``nor3_1`` that each drive
about 250 um of wire in the channel's west end, at x 458 to 647 um, with slews of 0.86 and 1.49 ns at the sign-off.
The flow's own extraction gives the whole revision +1.671 ns, since its capacitance is nominal where the sign-off's
slow corner takes 1.12 times it, and the repairs act on negative slack only. It stays above the +0.9 ns floor and was
not changed.

Open items
~~~~~~~~~~

1. Base utilization: 43.37%, below the aim of 43.50 to 43.77%, reported against the requirement's 44% as in release
   1.3 (review P1). The design is not padded.
2. Control mutants: 17 of 20, as in release 1.3, with every survivor proved invisible at the ports.
3. The first global route still overflows by 6 (base) and 4 (reduced) tracks: 2 at the west end of row N, 2 at
   row N's gap by the notch and 2 elsewhere in the base revision, and 3 at the west end and 1 elsewhere in the
   reduced one. Detailed routing ends with no marker, and the sign-off's routing and DRC checks pass.
4. The flow's own extraction gives the reduced revision a worst setup slack 0.40 ns above the sign-off's (+1.671
   against +1.269 ns). The ECO stage's balance reads the sign-off's capacitance, but its repairs do not.
5. The sign-off holds nets with a non-default rule to the LEF's spacing, not to the rule's. ``make check-trunk-rule``
   measures the rule on the routed wires and lists the shortfalls at pins, where the router tapers.
6. The static drop's largest share lies under three trunk buffers on one VSS rail by the ``clk`` pin, fed from one
   end (runs/ir-1.rst). It is 0.12% of the supply against 2%, so the buffers and the grid were not changed.
7. The hand-off check bounds the worst slack of each port group through the views by 10 ps of the netlist's (4.8
   and 4.3 ps), not each port. Single ports come within 6.3 ps (base) and 10.9 ps (reduced), where release 1.3's
   came within 6.2 and 4.6 ps. The largest is the setup of ``scan_in[4]`` of the reduced revision at the slow
   corner, 10.9 ps pessimistic through the view with 3.0 ns of slack, and its hold reads 8.5 ps optimistic with
   0.98 ns of slack. Release 1.3's documents gave the single-port figure as the check's own.
8. Left from earlier releases: metal density is not checked, the IR figure is the block's own drop, the survivor and
   idle-slot proofs cover four slots, and the overflow run of the bench runs at four slots only.
9. The decks' extra rules are outside the whole runs. They passed apart on layouts equal to signoff-9's (4,263 s and
   3,986 s, runs/release-1.4.rst).

Release 1.3
-----------

Release 1.3 of hoopoe-cm is commit 3bce1b2. It lays out both outlines anew from the RTL, with ECO 1 (the overflow
report) folded in, a clock distribution planned from the floorplan, and power changes made at the causes that the
breakdown of release 1.2 showed. Every port and register behaves as in release 1.2, at the same cycle, and the locked
bench of release 1.2 passes unchanged. Both revisions were built from a clean checkout of commit 2c90a67 with an empty
build folder and signed off by ``make signoff`` with ``--record`` (signoff-8), and again with the release bars at
commit 3bce1b2, which differs from 2c90a67 only in documents, pictures, run records and signoff/pending
(runs/release-1.3.rst).

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- Function. None at the ports. RUN bit 1 moved from the ECO patches into ``rtl/`` and ``model/``, and the overflow
  run ``eco1/overflow`` is the twelfth bench run of ``design.json``. Its eight faults joined the main configuration's.
- RTL, for power (runs/power-2.rst). The SRAM read registers stand behind a gate that opens only after a read, 33
  gates take the place of the load multiplexers of every group of eight or more registers that share an enable, and
  a slot without a cluster, or withheld for a mask write, holds its crossbar offsets and windows while its pivot bits
  reload. The skipped reads of empty windows were built, measured and reverted. There are 81 clock gates, against 40.
- Clock (runs/clock-tree-3.rst). A buffer against each clock pin, a trunk on Metal4 and Metal5 at twice the width
  and spacing to one driver per sink region, the south channel split at a gap of row N, a tap for each SRAM clock
  ahead of its region's tree, each gate at its registers' centroid, and the branches evened out by measured delay.
- Spares. 15 gates a group in place of 11, 297 and 313 spares (0.92% and 0.97% of the cells).
- Checks. ``make clock-report`` holds each SRAM clock 0.10 ns ahead of its read registers and fails a clock net
  routed round the stack. ``make check-release-pins`` holds every pin to release 1.2's. ``make prove-idle-slot``
  proves that an idle or withheld slot reads code 0. ``make power-report`` and ``make power-probe`` measure the
  workload power. The floorplan check reports a base figure below the aim of 43.50% against the requirement's 44%.
- Sign-off. ``signoff/hoopoe_cm.toml`` has the goals of this release: workload power at most 26.6 mW, setup slack at
  least +0.9 ns, hold met and a latency of 18 cycles. The ECO configuration and its patches left ``make signoff``.

What ships
~~~~~~~~~~

``make handoff`` writes release 1.1's list of files for the base and reduced revisions. The pins are those of release
1.2 in position and layer (``make check-release-pins``), and so is the outline. The netlist, GDS, DEF, parasitics and timing views are new, and the integration notes give the new clock
figures and power (:doc:`integration`).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from signoff-8 and the project's own checks of the same layouts, with release 1.2's (signoff-7) beside
them.

==========================================  =========================  ==================  ==================  ==================  ==================
target                                      requirement                base 1.3            base 1.2            reduced 1.3         reduced 1.2
==========================================  =========================  ==================  ==================  ==================  ==================
workload power (sign-off)                   at most 26.6 mW            20.04 mW            29.63 mW            20.47 mW            29.58 mW
clock power (sign-off)                      20% below release 1.2's    5.60 mW (-31%)      8.12 mW             5.94 mW (-25%)      7.97 mW
setup, slow corner                          at least +0.9 ns           +1.595 ns           +1.090 ns           +1.695 ns           +1.140 ns
hold, slow and fast corners                 met                        +0.076 ns           +0.027 ns           +0.069 ns           +0.065 ns
``clk`` spread, slow corner                 at most 0.20 ns            0.255 ns (missed)   0.389 ns            0.328 ns (missed)   0.377 ns
``cmd_clk`` spread, slow corner             at most 0.10 ns            0.073 ns            0.088 ns            0.027 ns            0.026 ns
slew inside the trees, slow corner          at most 0.30 ns            0.185 ns            0.342 ns            0.192 ns            0.401 ns
SRAM clock early margin, slow and fast      at least 0.10 ns           0.828, 0.348 ns     0.274, 0.119 ns     1.074, 0.453 ns     0.363, 0.138 ns
clock nets round the SRAM stack             none                       none                several             none                several
hand-off check                              passes                     passes (6.2 ps)     passes              passes (4.6 ps)     fails (13.1 ps)
utilization over the L core                 43.50 to 43.77% / 48%      43.43% (below aim)  43.70%              47.75%              47.92%
pins against release 1.2                    identical                  354 identical       reference           354 identical       reference
spare cells                                 at least 221 / 233         297 (0.92%)         221                 313 (0.98%)         233
first global-route overflow                 at most 8 / 11 tracks      8 tracks            8 tracks            135 (missed)        11 tracks
static IR drop per rail                     at most 2%                 0.123%              0.044%              0.121%              0.066%
latency, throughput                         18 cycles, 3.000           18, 3.000           18, 3.000           18, 3.000           18, 3.000
DRC, LVS, antennas, router markers          none                       none                none                none                none
==========================================  =========================  ==================  ==================  ==================  ==================

The function checks of signoff-8 covered 463 of 463 lines and 149 of 149 branches and caught 30 of 30 mutants and
17 of 20 in control logic, against release 1.2's 473, 184, 29 of 30 and 19 of 20. The branch count fell where a
gate took the place of an enable, and the draw of mutants moved with the RTL. Each of the three control survivors
(the allocator's ``ready`` and the finder's ``stage1_ready`` without their resets, and the crossbar's window gate
enabled by ``valid`` alone) is proved invisible at the ports by ``make prove-survivors``. All nineteen faults were
caught. The sign-off's clock skew figure is 0.254 and 0.328 ns.

Open items
~~~~~~~~~~

1. ``clk`` spread: missed. 0.255 ns (base) and 0.328 ns (reduced) against 0.20 ns at the slow corner. The
   distribution met it on the netlist with 40 gates (0.167 and 0.187 ns, runs/clock-tree-3.rst), but with the 81
   gates of the power changes a free branch of the channel's west region ends about 0.15 ns before the rest. Four
   changes of the balance were tried, and the best reached 0.219 ns. It is listed in signoff/pending, and balancing
   inside the gated groups is the next work.
2. First global-route overflow of the reduced revision: missed. 135 tracks against 11, in the strip between the
   pair and the notch, where the pair's crossbar windows meet the trunk's channel leg, which takes twice the width
   and spacing there. A leg across the stack on the ordinary rule gave 250 tracks in a trial, so it was not kept.
   The base revision overflows by 8, and detailed routing ends with no marker in both. It is listed in
   signoff/pending.
3. Base utilization: 43.43%, below the aim of 43.50 to 43.77%, reported against the requirement's 44%. The power
   changes cut the cell area by 11,345 um2 against release 1.2, net of the 76 spares added, the spares took what 1%
   of the cells allows, and the design is not padded (review P1).
4. Control mutants: 17 of 20, against 19 of 20 in release 1.2, with every survivor proved invisible at the ports.
5. The eight SRAM address gates save nothing, since the address loads in every beat, and cost 0.046 mW. They were
   not removed.
6. The static IR drop rose from 0.044% to 0.123% (base) and from 0.066% to 0.121% (reduced), far below 2%. Its
   cause was not looked for.
7. The sign-off holds nets with a non-default rule to the LEF's spacing, not to the rule's, so the trunk's double
   spacing is the router's alone.
8. Left from earlier releases: metal density is not checked, the IR figure is the block's own drop, the survivor and
   idle-slot proofs cover four slots, and ``eco1/overflow`` runs at four slots only.
9. The decks' extra rules are outside the whole runs. They passed apart on the layouts of signoff-8 (4,415 s and
   4,142 s, runs/release-1.3.rst).

Release 1.2
-----------

Release 1.2 of hoopoe-cm is commit 9fa8440. It ships ECO 1, the overflow report (RUN bit 1, :doc:`interface`), made in metal alone on
both routed revisions of release 1.1 with its spare cells. The revisions are ``base-eco1`` and ``reduced-eco1``.
Release 1.1 (commit 90fd680) is the frozen design: its RTL, flow, constraints and sign-off configuration are
unchanged, and ``make signoff`` rebuilds its two routed layouts and checks their DEF hashes against release 1.1's
before the ECO stage runs on them. Both ECO revisions were built from a clean checkout of commit b37a274 with an
empty build folder and signed off by ``make signoff`` with ``--record`` (signoff-7), and again with the release bars
at commit 9fa8440, which differs from b37a274 only in documents, run records and the row of signoff/pending (runs/release-1.2.rst).

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- Function. RUN bit 1 lets bit 30 of the trigger word also flag a crossing whose clusters overflowed either
  projection's slots, with bit 31 keeping the parity even. With the bit at 0 every output is release 1.1's.
- RTL, model, bench and cases. Patches in ``eco/`` that make applies to copies under ``build/eco``, with the
  overflow run's cases in ``tests/cases/eco1/`` and the copy's design description ``eco/design.json``.
- Layout. ``flow/eco1.tcl`` wires eight spares (a scan flop, two ``mux2``, an ``o21ai``, a ``nand2``, a ``nor2``
  and two inverters) and routes 23 nets again. No cell is added, moved or removed, and no base layer changes
  (runs/eco1-1.rst). The new register is on scan chain 1.
- Sign-off. ``signoff/hoopoe_cm_eco1.toml`` signs off the ECO revisions, with a frozen table that starts at release
  1.1's routed layout and the ECO's own goals.

What ships
~~~~~~~~~~

``make handoff`` writes the files of release 1.1's list below for ``base-eco1`` and ``reduced-eco1`` into
``build/handoff/REVISION/``. Against release 1.1 the abstract is the same but for the revision's name, the pins
and outline are unchanged, and the timing views' tables at the slow and fast corners differ by at most 0.1 ps
(base-eco1 against the base revision). The netlist has the new register and its logic on spare cells, the GDS and
DEF the new wiring, and the parasitics and the sign-off report are the ECO revisions' own. The integration notes say
what changed for the chip (:doc:`integration`, ECO 1).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from signoff-7, with release 1.1's (signoff-6) in parentheses. Timing, utilization, IR drop and power are
those of release 1.1, since the ECO changed no cell and touched no path near the worst.

==========================================  ==========================  ===================  ===================
target                                      requirement                 base-eco1 (1.1)      reduced-eco1 (1.1)
==========================================  ==========================  ===================  ===================
setup, slow corner, 250 ps uncertainty      met at 8.3167 ns            +1.090 (+1.090) ns   +1.140 (+1.140) ns
setup, ECO target                           at least +0.9 ns            +1.090 ns            +1.140 ns
hold, slow and fast corners                 met                         +0.027 (+0.027) ns   +0.065 (+0.065) ns
latency, first beat to trigger word         18 cycles (ECO target)      18 cycles            18 cycles
throughput                                  one frame every 3 cycles    3.000                3.000
cells added, moved, removed                 none (ECO target)           0, 0, 0              0, 0, 0
nets routed again                           reported                    25                   26
utilization over the L core                 44% base, at most 48%       43.70% (43.70%)      47.92% (47.92%)
static IR drop per rail                     at most 2%                  0.044% (0.044%)      0.066% (0.066%)
DRC, LVS, antennas, router markers          none                        none                 none
power, workload run                         reported                    29.63 (29.63) mW     29.58 (29.58) mW
==========================================  ==========================  ===================  ===================

The patched copy's bench, mutants and coverage meet release 1.1's bars with the same figures: 473 of 473 lines, 184
of 184 branches, 29 of 30 mutants and 19 of 20 in control logic, and its nineteen faults are all caught.

The items of the ECO
~~~~~~~~~~~~~~~~~~~~

1. Records of release 1.1: done. The README's status gives what signoff-6 showed, and every record names the
   releases by commit (9c80e4a and 90fd680), since tags do not reach a clone of the main branch.
2. The change: done. :doc:`interface` specifies RUN bit 1 and the trigger word of the ECO revisions, with the
   example of an overflowing crossing.
3. RTL, model and bench: done. Patches in ``eco/`` for the RTL and the model, the bench copied as it is, the
   overflow run in ``tests/cases/eco1/``, and every run of release 1.1 passing on the copy. The sign-off allows twelve
   bench runs and release 1.1 has eleven, so the new cases are one run, ``eco1/overflow``, which holds every case of
   the ECO (:doc:`verification`). CI runs the copy's source checks in about two and a half minutes more.
4. The ECO stage: done, in metal alone. Eight spares, found by query, the register on scan chain 1, 23 nets routed
   again, no hold repair needed, the same DEF on a rerun (runs/eco1-1.rst).
5. Sign-off: done. Both ECO revisions signed off, with the frozen check's cells added, moved and removed at 0.
6. Hand-off: done but for the known offset. ``make check-handoff`` passes every item on ``base-eco1`` and every item
   but the view offset on ``reduced-eco1``, whose slow-corner views read 13.1 ps low, no more than release 1.1's
   (review E1). The offset's cause was looked for in the hand-off scripts and found in the layout: the wire between
   the ``clk`` pin and its root buffer, which a view lumps at the pin (runs/views-1.rst). It stays listed in
   signoff/pending.

Open items
~~~~~~~~~~

- Views of the reduced revisions. ``reduced-eco1`` keeps release 1.1's offset of 13.1 ps at the slow corner, and
  ``make check-handoff`` fails on it. Removing it needs a root buffer beside the ``clk`` pin, a change of the base
  layers that a metal-only ECO cannot make.
- Hold repair with spare buffers is not scripted. The ECO stage stops on a hold miss, and none occurred.
- The overflow run was run at four slots only. The four-state bench of the patched copy (``make
  eco-bench-four-state``) was added after the release and passed, but is not part of ``make signoff``.
- Every open item of release 1.1 below stands for the ECO revisions too, since their cells, placement and clock trees
  are release 1.1's.

Release 1.1
-----------

Release 1.1 of hoopoe-cm is commit 90fd680. It is an integration respin of release 1.0 with the RTL
unchanged: one set of cell views for every step, timing views of both modes, spare cells, a placement that leaves the
router margin, a buffer beside each clock pin, a pin-access test from the chip, and the sign-off's own netlist in
the hand-off. Both revisions were built from a clean checkout of commit b265b92 with an empty build folder and signed
off by ``make signoff`` with ``--record`` (signoff-6), and again with the release bars at commit 90fd680, which
differs from b265b92 only in documents, pictures and run records (runs/release-1.1.rst).

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- Cell views. Synthesis and the equivalence check now read the layout flow's copy of the kit's views (cell Liberty
  0.1.3), as the layout, the sign-off and the hand-off views already did (tools/README.rst lists the file that each
  step reads). Synthesis maps 25,706 cells in place of 25,854 (runs/liberty-1.rst).
- Placement. The pair's two slots are held in the gap between the pair during global placement, a soft blockage
  keeps cells off the turn at the west end of row N, and the density target is 0.4 in place of 0.5. With the new
  netlist and the old settings the pair's coincidence logic straddled row N and setup read -1.50 ns after the global
  route's repair (runs/congestion-2.rst).
- Spare cells. ``flow/spares.tcl`` adds groups of spare gates and flops after global placement (specification,
  Spare cells, and runs/spares-1.rst).
- Clock pins. A ``sg13g2_buf_16`` beside each clock pin drives the tree, so the pin's load is one buffer input. In
  the first clean build of 1.1 (signoff-5) the tree's root buffer stood 950 um from the ``clk`` pin, which carried
  0.11 pF of wire, and the base revision's views timed its ports up to 28 ps away from its netlist.
- Timing views. The hand-off carries views of mode ``shift`` beside those of ``func`` at each corner, ``cmd_rst_n``
  has no arcs, and ``make check-handoff`` times each mode and corner through the views (doc/integration.rst).
- Hand-off netlist. The hand-off carries the netlist that the sign-off's LVS and timing read, and the hand-off check
  compares it with the layout's own.
- Pin access. ``make check-handoff`` routes a chip-level top to every signal pin of each abstract.
- Clock report. ``make clock-report`` names the five latest leaves of each tree and the net on their way that runs
  furthest over its span (runs/clock-tree-2.rst).

What ships
~~~~~~~~~~

``make handoff`` writes the following for each revision into ``build/handoff/REVISION/``, and ``make check-handoff``
checks each folder with the kit alone. The files are described in doc/integration.rst.

===========================  =====================================================================================
item                         files
===========================  =====================================================================================
layout                       ``hoopoe_cm.gds``, routed DEF ``hoopoe_cm.def``
abstract                     ``hoopoe_cm.lef``, with the L outline, antenna figures and obstructions
netlist                      ``hoopoe_cm.v``, the sign-off run's own, without supply pins
parasitics                   ``hoopoe_cm_slow.spef``, ``_typ.spef``, ``_fast.spef``, the sign-off's own
timing views                 ``hoopoe_cm_func_CORNER.lib`` and ``hoopoe_cm_shift_CORNER.lib``, slow, typ and fast
constraints                  ``hoopoe_cm_func_CORNER.sdc`` and ``hoopoe_cm_shift_CORNER.sdc``, standing alone
report                       ``signoff_report.json`` of the whole sign-off run
===========================  =====================================================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from signoff-6, both revisions, with release 1.0's (signoff-4) in parentheses.

==========================================  ==========================  ===================  ===================
target                                      requirement                 base (1.0)           reduced (1.0)
==========================================  ==========================  ===================  ===================
setup, slow corner, 250 ps uncertainty      met at 8.3167 ns            +1.090 (+0.968) ns   +1.140 (+1.028) ns
hold, slow and fast corners                 met                         +0.027 (+0.068) ns   +0.065 (+0.051) ns
latency, first beat to trigger word         at most 24 cycles           18 cycles            18 cycles
throughput                                  one frame every 3 cycles    3.000                3.000
utilization over the L core                 44% base, at most 48%       43.70% (43.64%)      47.92% (47.78%)
die area, bounding rectangle                at most 5,765,000 um2       5,743,686 um2        5,377,555 um2
static IR drop per rail                     at most 2%                  0.044% (0.084%)      0.066% (0.055%)
DRC, LVS, antennas, router markers          none                        none                 none
kept-edge pins                              identical to base           reference            289 identical
power, workload run                         reported                    29.63 (29.24) mW     29.58 (29.08) mW
==========================================  ==========================  ===================  ===================

=============================================  ===================  ===================
figure                                         base (1.0)           reduced (1.0)
=============================================  ===================  ===================
synthesized cells, without the SRAMs           25,706 (25,854)      25,706 (25,854)
placed cells                                   33,466 (34,047)      34,018 (33,998)
overflow at the first global route, tracks     8 (184)              11 (186)
``clk`` spread, slow corner                    0.389 (0.548) ns     0.377 (0.267) ns
spare cells, of them flops                     221, 12              233, 13
=============================================  ===================  ===================

The items of the respin
~~~~~~~~~~~~~~~~~~~~~~~

1. One set of cell views: closed. Every step reads the layout flow's views. Synthesis gives 25,706 cells (25,854
   before), and placed setup moved within one draw's spread (runs/liberty-1.rst).
2. Timing views of both modes: closed in the base revision, open in the reduced one. Views of ``func`` and
   ``shift`` at three corners give ``scan_en`` and ``test_mode`` arcs in ``shift`` and ``cmd_rst_n`` none, since a
   Liberty arc cannot carry its ``set_max_delay`` bound. Through the views the base revision's worst port slacks
   come within 5.0 ps of its netlist's and the sign-off's in every mode and corner. The reduced revision's come
   within 9.5 ps at the typical and fast corners, but at the slow corner its worst output setup slack reads 13.1 ps
   low, against the 10 ps that the hand-off check allows, so ``make check-handoff`` fails on it. Its views time
   every port as if the clock arrived 6 to 13 ps later than the sign-off's timer has it, on a tree whose insertion
   delay is 2.17 ns, against 1.75 ns in the base revision. Writing the views with the open timer instead put the
   input hold figures 200 ps off, and no other setting of the view writer was found.
3. Spare cells: closed, at fewer than asked. 221 and 233 spares in 19 and 20 groups, about 0.65% of the cells rather
   than 1%, because at 1% the reduced revision was predicted at 48.03% (runs/spares-1.rst). The reduced revision
   stands at 47.92% with them. Equivalence, the frozen check, scan shift, the four-state reset run and the whole
   sign-off passed with them in place.
4. Routing margin: open. The first global route overflows by 8 tracks (base) and 11 (reduced), against 184 and 186,
   with setup at +1.090 and +1.140 ns after routing and hold met at both corners. No setting tried went below 5
   tracks on any seed. What remains is through traffic turning round the west end of row N between the channel and
   the pair, on edges that keep free tracks (runs/congestion-2.rst).
5. The clock tree's late sinks: named, and fixed in the base revision by placement, not by the tree. The late sinks
   hang on tree nets that the router takes round the SRAM stack at two to four times their span, which the tree
   builder does not foresee. Holding the pair's slots in their gap took the window registers of release 1.0's
   latest leaves to one side of the stack, and the base revision's ``clk`` spread fell from 0.548 to 0.389 ns. In
   the reduced revision other branches detour the same way, and its spread rose from 0.267 to 0.377 ns. No tree
   setting of ten tried removed the detours in both revisions (runs/clock-tree-2.rst). Every SRAM clock arrives
   before its read registers, by at least 0.119 ns.
6. Pin access from the chip: closed. A top routed from the hand-off folder and the kit alone reaches all 354
   signal pins of each revision with no router marker, and its negative run fails on an abstract with ``clk``
   covered.
7. The hand-off netlist: closed. The hand-off carries the sign-off run's own netlist, and the hand-off check finds it
   equal to the layout's routed netlist in instances, masters and connections, fill aside.

Open items
~~~~~~~~~~

No item of the sign-off is open, and signoff/pending holds no row. The following were left out, measured apart, not
met or found weak, with their reasons.

- Views of the reduced revision. Its slow-corner output setup slack through the views reads 13.1 ps below the
  netlist's, and ``make check-handoff`` fails on it (item 2). About 8 ps of it come from the long wire between the
  ``clk`` pin and its root buffer, which a view lumps at the pin, and the rest from the writer's delay on the
  outputs' large nets, which the base revision shares (runs/views-1.rst).
- Global routing. 8 and 11 tracks of overflow remain at the first global route (item 4). Detailed routing clears
  them.
- Clock tree. The reduced revision's ``clk`` spread is 0.377 ns at the slow corner, above release 1.0's 0.267 ns,
  because of detoured branches (item 5).
- Spare cells. About 0.65% of the cells, against the 1% asked, because of the reduced revision's 48%.
- Reduced utilization. 47.92% leaves 0.08 points under the limit, and cell area moved by up to 14,000 um2 between
  placement draws (runs/congestion-2.rst), so a later change to the layout may need spares taken out.
- Hold. The base revision's hold slack is +0.027 ns at the fast corner, from a window register into a read register of
  ``phi_slot[3]``.
- Decks. The sign-off leaves the kit's extra DRC rules out of a release over 10,000 cells, as ``[decks]
  extra_rules = false`` does for every whole run here. They were run apart on the released layouts, with
  ``--only drc`` (runs/release-1.1.rst).
- Metal density. The GDS has no metal fill, and the kit's density rules were not checked. Fill belongs to the chip.
- IR drop. The figure is the block's own drop with ideal supplies on its TopMetal1 straps. The chip grid's drop
  comes on top.
- Chip routing. The pin-access test routes only the block's own nets in an empty top, so it says nothing of how
  crowded the edges get with the chip's wiring.
- Mutants. The sign-off's draw leaves two survivors, an inverted window clock gate and the allocator's ready flag
  without a reset. ``make prove-survivors`` proves both invisible at the ports for four slots, with models of the
  clock gate and the SRAM written for the proof.

Release 1.0
-----------

Release 1.0 of hoopoe-cm is commit 9c80e4a. It ships the block in two revisions, base and reduced, built
from one scanned netlist with ``NUM_SLOTS`` = 4. Both were signed off by the whole run of the ``signoff`` command that
``make signoff`` makes from a clean checkout (runs/signoff-4.rst), and again with the release bars at commit 9c80e4a
(runs/release-1.0.rst). That commit differs from the one that signoff-4 built only in documents and run records.

What ships
~~~~~~~~~~

``make handoff`` writes the following for each revision into ``build/handoff/REVISION/``, and ``make check-handoff``
checks each folder with the kit alone. The files are described in doc/integration.rst.

===========================  =====================================================================================
item                         files
===========================  =====================================================================================
layout                       ``hoopoe_cm.gds``, routed DEF ``hoopoe_cm.def``
abstract                     ``hoopoe_cm.lef``, with the L outline, antenna figures and obstructions
netlist                      ``hoopoe_cm.v``, routed, without supply pins
parasitics                   ``hoopoe_cm_slow.spef``, ``_typ.spef``, ``_fast.spef``, the sign-off's own
timing views                 ``hoopoe_cm_slow.lib``, ``_typ.lib``, ``_fast.lib``, mode ``func``
constraints                  ``hoopoe_cm_func_CORNER.sdc`` and ``hoopoe_cm_shift_CORNER.sdc``, standing alone
report                       ``signoff_report.json`` of the whole sign-off run
===========================  =====================================================================================

The reduced revision moves the south edge north by 120.96 um. Its west, north and notch pins are identical to the
base revision's, and its south pins keep their x and order (doc/pins_base.rst, doc/pins_reduced.rst).

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures from signoff-4, both revisions.

==========================================  ==========================  ====================  ====================
target                                      requirement                 base                  reduced
==========================================  ==========================  ====================  ====================
setup, slow corner, 250 ps uncertainty      met at 8.3167 ns            +0.968 ns             +1.028 ns
hold, slow and fast corners                 met                         +0.068 ns             +0.051 ns
latency, first beat to trigger word         at most 24 cycles           18 cycles             18 cycles
throughput                                  one frame every 3 cycles    3.000                 3.000
utilization over the L core                 44% base, at most 48%       43.64%                47.78%
die area, bounding rectangle                at most 5,765,000 um2       5,743,686 um2         5,377,555 um2
static IR drop per rail                     at most 2%                  0.084% (VSS)          0.055% (VSS)
DRC, LVS, antennas, router markers          none                        none                  none
kept-edge pins                              identical to base           reference             289 identical
power, workload run                         reported                    29.24 mW              29.08 mW
==========================================  ==========================  ====================  ====================

Open items
~~~~~~~~~~

No item of the sign-off is open, and signoff/pending holds no row. The following were left out, measured apart or
found weak, with their reasons.

- Decks. The sign-off leaves the kit's extra DRC rules out of a release over 10,000 cells, as ``[decks]
  extra_rules = false`` does for every whole run here. They were run apart on the released layouts, with
  ``--only drc``, and passed on both revisions (runs/release-1.0.rst).
- Metal density. The GDS has no metal fill, and the kit's density rules were not checked. Fill belongs to the chip.
- IR drop. The figure is the block's own drop with ideal supplies on its TopMetal1 straps. The chip grid's drop
  comes on top.
- Global routing. About 185 tracks of overflow remain on each revision, in the strip between the north-west pair and
  the notch and at the west end of row N (runs/congestion-1.rst). Detailed routing clears them.
- Timing views. They cover mode ``func`` only, keep setup and hold arcs on ``cmd_rst_n`` that the chip should waive,
  and give ``scan_en`` and ``test_mode`` no arcs.
- Cell views. Synthesis reads the kit's Liberty (revision 0.1.4), while the layout, the sign-off and the hand-off
  read the layout flow's copy (0.1.3), whose delay tables differ.
- Hand-off netlist. It is the layout's own routed netlist, which times the same as the sign-off's with the same
  parasitics. The two netlists were not proved equal.
- Chip routing. The abstract's obstructions cover the pins on the west, south and north edges on their own layers.
  Whether a chip router reaches them was not tried.
- Mutants. The sign-off's draw leaves two survivors, an inverted window clock gate and the allocator's ready flag
  without a reset. ``make prove-survivors`` proves both invisible at the ports for four slots, with models of the
  clock gate and the SRAM written for the proof.
- Placement. The logic crowds the west region and the channel's west half, and the channel's east half stays nearly
  empty (doc/specification.rst, Floorplan).
