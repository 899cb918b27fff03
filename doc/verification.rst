Verification
============

The design is verified against :doc:`interface` by a reference model and a self-checking bench written from that
page alone, and by the sign-off command's checks. A few short checks of the project's own cover what the command does
not measure.

Reference model and bench
-------------------------

``model/hoopoe_cm.py`` computes every trigger word and readout record from a frame stream and a command stream, for
3 to 5 slots. ``model/cases.py`` writes the stimulus and the expected results of each run into ``tests/cases/``
(``make cases``, deterministic). The bench ``tb/hoopoe_cm_tb.sv`` replays them on the RTL and compares every output
bit in every cycle in which the specification defines it, values held between issues included. Outputs are
correlated with crossings by the crossing-number field of the readout record. Where the specification leaves the
exact crossing of a command open, the generator lists every allowed outcome and the bench narrows each command to the
crossings that agree with what it has seen.

=================  ===============================================================================================
run                contents
=================  ===============================================================================================
``workload``       a new track pattern in every crossing for hundreds of crossings, the throughput figure and the
                   activity for power
``clusters``       clusters at the strip edges, wide clusters, more clusters than slots, dense frames
``marker``         markers missing or out of place after lock, crossings still evaluated and flagged
``mask_update``    mask writes while triggers run, every confirm strip hit while a slot is withheld, back-to-back writes
``mixed``          random traffic with commands, every feature at once
``muons``          the two-muon case of the review, two muons on one road in either projection, one road a side,
                   three eta roads with one phi road and with none, three- and four-muon cases for the
                   more-than-two flag, and the declustering examples of the specification in both projections
``noise_delay``    noise masks and layer delays of one crossing
``packets``        malformed and cut packets, a full FIFO before lock, a packet just after the first pop
``ranks``          full mask tables, clusters on both sides of every group boundary of the cluster ranks, and four
                   cluster starts in one group above none or one
``reset_cmd``      ``cmd_rst_n`` in mid-packet and at many phases around pushes, packets at E1 to E3 after release
``reset_main``     ``rst_n`` in mid-traffic, through a mask write and its hold time, resets of 1 to 3 cycles, and
                   resets that stop a changed mask write, followed by its rewrite and the TABLES register
``eco1/overflow``  the overflow report (RUN bit 1): twenty frame shapes, each with the report off and on, RUN
                   written in mid-traffic, a ``cmd_rst_n`` pulse with the report on, and a main reset with the
                   report on followed by a RUN write of 1
=================  ===============================================================================================

Each run writes TABLES with 0 after its start-up, so that the tables-differ bit of the readout record then marks mask
writes only, and the runs with main resets check records with TABLES at 1 after each reset. Wherever TABLES is 0 in
every allowed outcome, the bench also requires the bit in runs of exactly ``NUM_SLOTS`` records at least four crossings
apart, and never in more than ``NUM_SLOTS`` records in a row.

For a main reset during a mask write, the generator lists every pair of first withheld crossing and number of slots
written that the reset's timing allows. A slot whose crossing was due at the outputs before the reset holds the new
word, a slot whose crossing had not begun holds the old one, and a slot whose crossing was in flight may hold either.
The bench narrows these pairs by what it sees. The specification does not say which write in flight completes, so
``reset_main`` places its resets where the present design had written one, two or three slots, and the bench accepts
any allowed split.

The ``eco1/overflow`` run sends the overflow in eta alone, in phi alone and in both, each with and without more than
two candidates, more than two candidates without overflow, and neither, with the example of :doc:`interface`
(``0xC000_0000``). The bench checks bits 30 and 31 of every word and requires the record's bits 31:0 to equal
``trig_data``. The generator checks the overflow bits and fired roads of each shape in the model before it uses the
frame. Around each RUN write it lets every crossing from 24 cycles before the packet's last word to the first one
whose beat 0 arrives 60 cycles after it see either setting, and the bench narrows each write to one crossing from
which both RUN bits apply. In that span the run sends only frames whose bit 30 the report alone sets, so that every
crossing shows the setting it had. After the main reset, which comes while bit 1 is 1, the RUN write of 1 starts at
the first command cycle that every allowed timing accepts, and the generator checks that a packet one cycle earlier
would not be accepted. The words that follow must not show the report until RUN is written with 3 again. The
``packets`` run also writes RUN with bit 1 set, but its palettes hold four centers in each projection, so none of its
crossings overflows.

The case files of ``eco1/overflow`` are locked as release 1.2 wrote them from its patched model, first line
included. The model now carries that change, and ``make cases`` writes every case file again byte for byte (45 files).

Every run with layer delays at zero prints the worst latency it saw, and the workload prints the cycles per checked
frame. The runs of commit b78bbaa gave 18 cycles and 3.000 cycles per frame, and the twelve runs of commit 8f982b6
gave the same. The twelve runs take about 2 s together in Verilator. ``make bench-four-state`` runs them in the
four-state simulator, where all twelve passed at commit 8f982b6 in 17 s and ``eco1/overflow`` failed with the fault
``report_ungated`` planted. ``make bench-slots`` elaborates the RTL and runs a short case at 3, 4 and 5 slots.

Mutants
-------

The sign-off draw of mutants at commit b78bbaa caught 29 of 30 over all modules and 19 of 20 in control logic, and the
runs reach 468 of 468 lines and 181 of 181 branches. A carry term of the cluster finder's rank adder, drawn after the
shared-road and TABLES changes, survived until the ranks run sent four cluster starts in one group. The draws at
commits 56ddfde and 7fcbbef again caught 29 of 30 and 19 of 20, and so did the draw at commit 8f982b6, with the
overflow report in the RTL, whose runs reach 473 of 473 lines and 184 of 184 branches. It left the same two survivors
and proved one mutant equivalent (``phi_slot[2].u_crossbar.offset_ready`` never reset). Mutants that show only when a
clock gate's test enable rises are set aside, since ``test_mode`` and ``scan_en`` are held low in functional
operation.

Release 1.3's power changes rewrote the load enables of most pipeline registers, so the draw moved with them. The
table gives the function checks of the sign-off command (``--only lock,design,bench,mutants,coverage``) after each
change. Every line and branch was covered in each run. The branch count fell where a gate took the place of an
enable.

Every survivor is proved invisible at the ports by ``make prove-survivors``, which proves the same of the overflow
report's reset value, which no bench run can show (below).

=========  ===========================================  ==========  ==========  =====  ========
commit     change                                       all         control     lines  branches
=========  ===========================================  ==========  ==========  =====  ========
ebf4c21    ECO 1 folded in (release 1.2's function)     29 of 30    19 of 20    473    184
963af01    SRAM read registers behind a gate            30 of 30    19 of 20    475    184
1f95fa5    gates for groups that share an enable        30 of 30    18 of 20    463    149
5a58019    reads of empty windows skipped               30 of 30    18 of 20    463    150
1be2613    offsets and windows of idle slots held       30 of 30    17 of 20    463    150
c456bc5    every threshold read again (5a58019 undone)  30 of 30    17 of 20    463    149
=========  ===========================================  ==========  ==========  =====  ========

The control figure falls below release 1.2's 19 of 20 because the draw now holds three survivors where release 1.2's
held one. None can change an output, but the command's own proof left each undecided within its time. The bench
cannot be extended, so each survivor has a proof instead. ``make prove-survivors`` proves that none of the mutants
below can be seen at the ports. Mutant 12 is release 1.2's draw and is no longer drawn, and its proof is kept.

==========  ======================================================  ====================================================
mutant      change                                                  reason the ports cannot show it
==========  ======================================================  ====================================================
12          the clock at pin CLK of the window gate of              the window loads at the falling edge, half a cycle
            ``phi_slot[1].u_crossbar`` inverted                     early, and the slot reads it a cycle later
102, 100,   ``u_eta_allocator.ready`` without its reset             it can stay high in the first cycle of a main reset,
101                                                                 when its readers with a reset are held and those
                                                                    without one are loaded again before they are read
106, 107    ``u_eta_finder.stage1_ready`` without its reset         it can stay high in the first cycle of a main reset
                                                                    and load the second stage, whose registers are
                                                                    loaded again before the third stage reads them
93          ``offset_ready`` stuck at 1 in the window gate enable   the window then loads in every cycle of a valid
            of ``eta_slot[0].u_crossbar``                           slot, but holds the right window in the cycle
                                                                    before the slot's window register takes it
==========  ======================================================  ====================================================

Each proof is a SymbiYosys run of ``checks/survivors/survivors.sby`` on a bench that holds the original design once
and, beside it, a copy of the mutated part driven by the original's own signals through hierarchical names. For
mutants 12 and 93 that part is the mutated crossbar and a second copy of its slot. For the allocator's ``ready`` it
is the register without reset and a second copy of every reader of the eta slots' start: four crossbars, four slots
and the declustering. For the finder's ``stage1_ready`` it is a copy of the eta finder with that register without
reset. Both start alike in a main reset, with any contents in the registers that have none. In every step the copy's
outputs must equal the original's, namely the SRAM pins while the SRAM is enabled and the slot's road code (12 and
93), the SRAM pins and the declustering outputs (``ready``), or the finder's outputs (``stage1_ready``). The rest of
the design then sees the same signals, so the mutant's ports equal the original's from any main reset on. The copy's
SRAM is taken to read what the original's reads. This holds because both start with the same words, the proof
requires their pins to agree while enabled, and the kit's model of the macro does nothing while ``A_MEN`` is low.

The bench steps in half cycles of ``clk``, with the kit's clock gate modelled as its latch and AND gate, and with
``scan_en`` and ``test_mode`` at 0. Frame data, cluster centers and the outputs of the configuration path are free
inputs, which only widens what the design can receive. No logic of ``cmd_clk`` is left in either cone, and the script
fails if some enters it, since a step on every edge of ``clk`` would then leave behaviour out. Mutant 12 also relies
on the window and the slot's window register never loading at one edge, and mutant 93 and the allocator's ``ready``
on the eta slots starting at most once in three cycles. The task ``window_control`` proves both on the original alone
by property-directed reachability. The comparisons are proved by k-induction over 8 steps, with the registers that
the copies share asserted equal as well.

``make prove-survivors-negative`` runs the same benches with a visible change in place of each survivor: the window
gate enabled by ``start`` (for mutants 12 and 93), so that the window is loaded with the previous offset, and
``ready`` or ``stage1_ready`` held instead of cleared through a main reset. Each must end with a counterexample.

At commit f6a9183 ``make prove-survivors`` passed in 133 s: ``window_control`` in 3 s, ``window_gate`` in 11 s and
``ready_reset`` in 116 s, at the default of four slots. The negative runs search 40 steps without the shared-state
assertions, so that they fail on the compared outputs. ``make prove-survivors-negative`` passed in 299 s, with the
gate change failing the road code after 23 steps and the held ``ready`` failing the declustering flags after 13. The
equivalence tool was tried first, from a main reset. It compares the SRAMs at their pins and so reported the idle
address of mutant 102 as a difference, and it gave no answer on mutant 12 within its budget (see ``tools/``).

The overflow report's only reader is the output formatter. After a main reset no word is issued until RUN is written
again, and that write loads the report from its data, so a report that resets to 1, or has no reset, passes every
run. The draw holds no mutant of that register, but one that left it without its reset would survive. The tasks
``overflow_reset`` and ``overflow_no_reset`` of ``checks/survivors/overflow_report.sby`` hold the register file and
the output formatter of ``rtl/`` with every input free, and beside them the mutated register, driven by the
original's write strobe and data, and a copy of the formatter that reads it. Both modules take ``clk`` and the main
reset, so the two stand for the whole block. Both start alike in a main reset, and k-induction over 8 steps proves
that the copy's outputs equal the original's, with the two reports asserted equal whenever run enable is 1. The
negative task ``overflow_reset_visible`` resets the copy to 1 and loads it only by writes that set bit 1, and ends
with a counterexample at step 4.

At commit c456bc5 ``make prove-survivors`` passed in 99 s: ``window_control`` in 3 s, ``window_gate`` in 8 s,
``ready_reset`` in 58 s, ``finder_reset`` in 16 s and ``window_enable`` in 8 s. ``make prove-survivors-negative``
passed in 177 s, with counterexamples after 23 steps (both window gates), 14 (``ready``) and 15 (``stage1_ready``).
The two report tasks took 1 s each at commit 4007923.

Idle slots
----------

A slot without a cluster, or withheld for a mask write, keeps its crossbar offsets and both window registers, and its
SRAM is off (:doc:`specification`). Its code is then 0 only because its pivot bits reload in every crossing.
``make prove-idle-slot`` proves on the whole design that every crossing in which ``phi_slot[1]`` has no cluster, or
is withheld, ends with code 0. The bench ``checks/idle_slot/idle_slot_code.sv`` follows each start of the slot through
the six edges to its final code and asserts the code there. It runs on the survivor proofs' models of the clock gate
and the SRAM, with the same free inputs, so any crossing may withhold any slot and the SRAM may read any word.

The task ``prove`` is property-directed reachability from a main reset. The task ``reach`` covers the two sequences
of interest, a road of code 3 followed by an idle crossing of the same slot and by a withheld one, and reaches both
in 33 steps. ``make prove-idle-slot-negative`` holds the pivot bits with the window, loading them only while the slot
is valid, and must end with a counterexample. At commit c456bc5 ``prove`` passed in 44 s and ``reach`` in 27 s, and
the negative run failed the code after 33 steps in 20 s, with the slot firing again on its old window and read data.

Faults
------

The draw holds no mutant of the sorter's shared-road flags, of the TABLES register or of the overflow report, so
nineteen faults of them are kept as patches in ``tests/faults/`` and listed in the sign-off configuration. Its
faults check plants each patch in a copy of the project and requires the named bench run to turn from pass to fail.
Each patch was also applied by hand to a copy and run through the whole bench, at commit 8f982b6 with its twelve
runs, with the results below.

=======================  ==================================================  =================  ==================================
patch                    fault                                               named run          runs that fail
=======================  ==================================================  =================  ==================================
``share_eta_zero``       ``share_eta`` stuck at 0                            ``muons``          all twelve
``share_eta_count``      ``share_eta`` also set with two fired eta roads     ``muons``          all twelve
``share_phi_zero``       ``share_phi`` stuck at 0                            ``muons``          all twelve
``share_phi_count``      ``share_phi`` set only from three fired eta roads   ``muons``          all twelve
``tables_reset_value``   TABLES resets to 0                                  ``reset_main``     ``marker``, ``reset_main``,
                                                                                                ``eco1/overflow``
``tables_data_bit``      TABLES takes data bit 1                             ``reset_main``     ``reset_main``
``tables_write_never``   TABLES write enable stuck at 0                      any                all twelve
``tables_write_always``  TABLES write enable stuck at 1                      any                all twelve
``tables_address``       TABLES decoded from address bits 3:0 alone          ``packets``        ``packets``
``tables_no_reset``      TABLES without its reset                            ``reset_main``     ``marker``, ``reset_main``,
                                                                                                ``eco1/overflow``
``tables_record``        TABLES left out of the record's tables-differ bit   ``reset_main``     ``marker``, ``reset_main``,
                                                                                                ``eco1/overflow``
``report_data_bit``      the report takes RUN data bit 0                     ``eco1/overflow``  all but ``marker`` and ``packets``
``report_eta_only``      only the eta overflow sets bit 30                   ``eco1/overflow``  ``eco1/overflow``
``report_phi_only``      only the phi overflow sets bit 30                   ``eco1/overflow``  ``eco1/overflow``
``report_late``          the report taken at the previous crossing's start   ``eco1/overflow``  ``eco1/overflow``
``report_parity``        bit 31 not corrected when the report sets bit 30    ``eco1/overflow``  ``eco1/overflow``
``report_record``        the record keeps the word without the report        ``eco1/overflow``  ``eco1/overflow``
``report_ungated``       every overflow sets bit 30, whatever bit 1 holds    ``eco1/overflow``  all but ``marker`` and ``packets``
``report_write_never``   the report is never written                         ``eco1/overflow``  ``eco1/overflow``
=======================  ==================================================  =================  ==================================

The partial decode of the TABLES address passed every run at first, because no run wrote an address that shares bits
3:0 with TABLES while data bit 0 was set. The packets run now writes NOISE word 4 with bit 0 set and every unlisted
address one bit away from 0x014, and fails on that fault. A first wrong count of ``share_eta``, set from one fired phi
road up, passed every run and is equivalent, since with one fired road a side the phi road is excluded anyway. The faults
check at commit cca5b48 caught all eleven in 551 s on two cores, and at commit 4007923 all nineteen in 503 s on four.
The report faults were written for release 1.2's patched copy and moved to ``tests/faults/`` with their paths rewritten
to ``rtl/``. ``report_data_bit`` and ``report_ungated`` also fail every run in which a projection overflows while words are
issued.

Own checks
----------

=========================  ========================================================================================
target                     what it checks
=========================  ========================================================================================
``check-scan``             traces the eight chains of the routed netlist of each revision (length and clock, every
                           scan flop on exactly one chain) and shifts a pseudo-random pattern through all of them in
                           ``shift`` conditions, expecting it at ``scan_out`` after exactly the chain's length
``check-reset``            a four-state simulation of the RTL and of each routed netlist from an unknown start, which
                           requires every output to be known and zero from the edge that samples ``rst_n`` low and
                           known through 300 idle cycles after release
``check-floorplan``        utilization over the L, keep-outs, pin sides, macro orientation, chains and routing layers
                           on the placed design and the flow's settings, and the reduced outline's step count and
                           utilization as the placed base revision predicts them
``check-layout-*``         the same on each routed revision, with a routed base revision held to 43.5 to 44.0%
``check-kept-pins``        every pin on the west, north and notch edges identical in position and layer in both
                           revisions, and the south pins in the same order and x positions
``prove-survivors``        the proofs that the surviving mutants and the overflow report's reset value cannot be
                           seen at the ports (see `Mutants`_)
``prove-idle-slot``        an idle or withheld slot ends its crossing with code 0 (see `Idle slots`_)
``clock-report``           insertion delay, spread, slew, buffers, levels and gates of both clock trees of each routed
                           revision at the slow and fast corners with the sign-off's parasitics, the five latest leaf
                           cells of each tree with the most detoured net on their way, the three earliest and latest
                           registers of each clock with their region driver and gate, every SRAM clock at least
                           0.10 ns before the earliest of its 64 read registers, the ``clk`` spread at the slow
                           corner within 0.20 ns, the ``cmd_clk`` spread within 0.10 ns and the slew in the trees
                           within 0.30 ns there, on the design's own top with two SRAMs for each slot
``check-overflow``         the first global route's overflow of each revision, from the congestion report that the
                           global route stage keeps of it, against 8 tracks (base) and 11 (reduced), with the 50 um
                           squares that hold most of it
``check-trunk-rule``       every shape of a net on the trunk's rule in each routed revision at least the rule's width
                           and the rule's spacing from other nets, obstructions and pins on its layer, away from 4 um
                           of its own pins, with every shortfall at a pin listed (runs/trunk-rule-1.rst)
``check-handoff``          each revision's hand-off folder alone with the kit: the abstract against the routed DEF,
                           the handed-off netlist against the layout's own, every view of both modes linked and timed
                           under a small top, the slack of every mode and corner within 10 ps of the sign-off report,
                           the worst port slacks through the views within 10 ps of the netlist's, and the pin-access
                           test below (doc/integration.rst)
``spares-report``          lists the spare cells of each routed revision with cell, group, clock and position, and
                           fails on a spare whose output is connected, whose input is not tied, or a spare flop on
                           neither clock tree, and when the spares are not 0.90 to 1.10% of the placed cells
``check-pin-access``       each revision's abstract placed in a small top, with a net from every signal pin to a pin
                           beside it on the top's edge, routed by the open router: every pin reached, no wire inside
                           the obstructions and no router marker. Its negative run covers ``clk`` with an obstruction
                           and takes the wire of ``hit_mark`` out of the routed top (doc/integration.rst)
``grid-current``           every segment and via of both supply grids of each revision, with the currents that the
                           sign-off's IR run writes but does not judge, against the technology LEF's DC current
                           density, with the worst ratio per layer and via layer (runs/grid-current-1.rst). It runs
                           after the sign-off in ``make signoff``, since it reads that run's files
=========================  ========================================================================================

One own check fails in release 1.1: ``make check-handoff`` on the reduced revision, whose slow-corner output setup
slack through the views reads 13.1 ps below the netlist's, against the 10 ps allowed (runs/release-1.1.rst). It is
kept as it is and listed as open in doc/release.rst.

Six scripts measure rather than judge, and fail only when they cannot read their input. ``make floorplan-units``
gives each unit's cell area by floorplan region and the longest net at each SRAM, and ``make timing-paths`` with
``make timing-record`` writes the five worst setup and hold paths of each revision at each corner into a run record
(runs/timing-signoff-4.rst). ``make power-report POWER_RUN=FOLDER`` breaks the workload power of one sign-off run
down by unit, cell class, load enable and clock tree level, and ``make power-probe`` counts the SRAM reads of the
workload per slot and threshold in the RTL bench (runs/power-1.rst). ``make strip-table`` gives the tracks, the
global routing capacity and the nets whose guides cross the strip by the notch, the passage above row N, row N's
gap and the flank west of row N on each layer, with the trunk nets there and the cell density beside them
(runs/strip-1.rst), and ``make ir-worst`` lists the instances with the largest static drop of one sign-off run and
where they sit (runs/ir-1.rst).

Each was seen to fail once on a bad input. ``make check-scan-negative`` cuts chain 3 at its 401st flop, ``make
check-reset-negative`` removes the reset of ``trig_data``, and ``make check-outline-negative`` gives the
reduced-outline rule a base outline of H = 2.05 mm, where five steps are needed and 43.5% becomes 48.3%. ``make
prove-survivors-negative`` puts visible changes in place of the survivors and of the overflow report, and ``make
prove-idle-slot-negative`` holds an idle slot's pivot bits with its window. ``make
clock-report-negative`` takes one SRAM clock pin off its net, puts it behind four delay cells in a second copy and
moves it to a tree net within 0.10 ns of its read registers in a third, puts the first ``clk`` and the first
``cmd_clk`` register behind two delay cells in a fourth and a fifth, where the spread bounds fail, and makes the
trunk split buffer with the longest leg a ``sg13g2_buf_1`` in a sixth, where the slew bound fails. It also runs the
check on the intact layout for another top and two SRAMs more. ``make check-overflow-negative`` raises one edge of
the base revision's report past the limit and cuts a block short, ``make check-trunk-rule-negative`` narrows the
longest trunk wire to 0.20 um, puts a wire of another net 0.32 um beside it and names another top, and ``make
grid-current-negative`` raises the Metal1 segment with the most current tenfold, moves it onto the other rail, cuts
its line short and narrows the rail under it to 0.04 um. ``make strip-table-negative`` runs the strip table on the
placed base revision, which holds no global routes, and ``make ir-worst-negative`` cuts one line of the instance
powers in a copy of the base revision's sign-off files.
``make check-handoff-negative`` leaves one crossing bound out of a stand-alone SDC, renames a pin of the abstract,
removes the setup arc of ``hit_mark`` from the slow ``func`` view, and changes a cell and moves a pin in a copy of the
netlist. ``make spares-report-negative`` lets one spare of a copy of the base layout drive the logic, leaves
another's input open and takes the SRAM groups' spares out of a third (0.56%). ``make floorplan-units-negative`` deletes an SRAM and renames a register out of its unit, and
``make timing-paths-negative`` gives a session half of its parasitics and the record an altered report line. ``make
power-report-negative`` cuts instances.tsv inside a line and takes ``clock_power_mw`` out of report.json, and ``make
power-probe-negative`` gives the probe's table counts of zero and a file without counts. ``make
check-release-pins-negative`` moves the ``clk`` pin of a copy of the base DEF by 0.48 um. A check that cannot run fails.

The routed netlist of both revisions has chains of 824 flops (0 to 5), 822 (6) on ``clk`` and 426 (7) on
``cmd_clk``, with all 6,192 flops on a chain (placement of commit 29c6c94). The spare flops, named ``spare_*``, stand on no
chain, since their scan inputs are tied, and the chain checks leave them out by that name. With the overflow report
in the RTL, the placed design of commit 8f982b6 in CI has 6,193 flops on chains, 823 of them on chain 6. Its routed
revisions have not been built yet.

Checks of the derivative
------------------------

The own checks take the design from the make call, so ``make DESIGN=hoopoe_cm5 TARGET`` runs each of them on the
derivative in ``build/cm5``, and ``make TARGET`` on ``hoopoe_cm`` as before. The Makefile lists each design's
revisions (``base`` and ``reduced`` for ``hoopoe_cm``, ``base`` alone for ``hoopoe_cm5``) and the instance of
``hoopoe_cm`` inside its top (none, or ``u_core``). Names in the derivative's netlists and layouts carry that prefix,
and the checks that look for a unit, register or SRAM by name read it. The benches of the scan and reset checks
instantiate the top that ``CHECK_TOP`` names. The survivor and idle-slot proofs take ``hoopoe_cm`` at the slot count
that the top's RTL gives it (``CHECK_SLOTS``, 4 or 5), since ``hoopoe_cm5`` only wraps it. The derivative's first
global-route overflow is held to 8 tracks, its spare table goes to ``doc/spares_cm5.rst`` and its pin table to
``doc/pins_cm5.rst``, and a sign-off run is found by the name that the design's configuration gives it.

Three checks have no meaning for the derivative and stay out of its lists. ``check-kept-pins`` compares the base
and reduced revisions and ``check-outline-negative`` tests the rule that sizes the reduced outline, which five slots
cannot have, and ``check-release-pins`` holds ``hoopoe_cm``'s pins to release 1.3.

The checks that read a whole sign-off run (grid current, power tables, hand-off and its pin-access test) have not
run on the derivative yet, since it has no such run. Its negative runs that look for names inside the core, such as
``make DESIGN=hoopoe_cm5 check-reset-negative`` on ``u_core.u_output.trig_data[0]`` and ``make DESIGN=hoopoe_cm5
floorplan-units-negative`` on ``u_core.phi_slot[1]``'s SRAM, fail as they must.

Overflow report in release 1.2
------------------------------

Release 1.2 verified the overflow report (ECO 1) on a patched copy of the RTL, model and bench under ``build/eco``,
with its own design description and sign-off configuration, so that release 1.1's files stayed as they were. Commit
9fa8440 holds that copy's make rules and figures. In release 1.3 the report is part of ``rtl/`` and ``model/``,
``eco1/overflow`` is an ordinary run of ``design.json``, its eight faults are listed in ``signoff/hoopoe_cm.toml`` and
its proofs are part of ``make prove-survivors``. The RTL at commit 8f982b6 gives the figures that the copy gave at
commit b7bec27: 473 lines, 184 branches, 29 of 30 and 19 of 20 mutants, and survivors 12 and 102.

The derivative hoopoe_cm5
-------------------------

The derivative is verified by the same model and bench at five slots. ``design_cm5.json`` names the bench top
``tb/hoopoe_cm5_tb.sv``, which drives ``hoopoe_cm5`` from the shared bench module at ``NUM_SLOTS`` = 5, and its
twelve runs ``cm5/NAME`` read the cases in ``tests/cases/cm5/``. ``make DESIGN=hoopoe_cm5 cases`` writes them
(``model/cases.py --slots 5``), and the first line of each file names that generator. The runs are those of
``hoopoe_cm`` at five slots, with these changes.

===================  ============================================================================================
run                  added at five slots
===================  ============================================================================================
``cm5/clusters``     a center for each slot of the dense frames, which start with one cluster every other strip
``cm5/marker``       a fifth center in each projection, so that traffic can fill every slot
``cm5/mask_update``  six mask writes in mid-traffic while all five slots of the projection hold a cluster, and in
                     every fourth crossing a sixth cluster, the written center at each rank it can take
``cm5/overflow``     eleven frame shapes, from five clusters in each projection with every road fired to six to
                     eight clusters, each twice after each of four RUN writes in mid-traffic that turn the overflow
                     report off and on in turn. The run lies in ``cm5/`` and is not locked.
``cm5/packets``      a fifth center in each projection, and eight bursts of five mask writes six ``cmd_clk``
                     cycles apart, so that commands wait in the FIFO with its read pointer at each of its eight
                     values
``cm5/reset_cmd``    a fifth center in each projection, and six ``cmd_rst_n`` pulses in mid-traffic that cut a RUN
                     write of 0, each followed by a mask write whose header is sampled at E3 while every slot of the
                     projection holds a cluster. The generator checks that this packet is accepted by every allowed
                     timing and that one a cycle earlier might not be.
``cm5/reset_main``   a fifth center in each projection, and eight main resets in mid-traffic, with a cluster in
                     every slot and a mask write of an unchanged word running over the slots. Every other reset
                     lasts one cycle and starts just after a ``cmd_clk`` edge. Beat 0 of a crossing comes at the
                     first edge that can lock, and a RUN write at the first command cycle that every allowed timing
                     accepts, checked in the same way.
===================  ============================================================================================

At commit 5b4ebf7 the sign-off command's function checks (``signoff run signoff/hoopoe_cm5.toml --only
lock,design,bench,mutants,coverage``, folder ``build/signoff/cm5-function``) passed. Every run measured a latency of
18 cycles, and the workload 3.000 cycles per frame. The runs reach 463 of 463 lines and 149 of 149 branches, and the
draw caught 30 of 30 mutants over all modules and 20 of 20 in control logic, with one more proved equivalent
(``u_executor.mask_address`` never reset) and one set aside (a write pin of ``phi_slot[3]``'s SRAM while idle). The
derivative's draw therefore leaves no survivor to prove. ``make DESIGN=hoopoe_cm5 ci-function`` ran the same checks
at commit bfc55a9 with the same results (folder ``build/cm5/signoff/ci-function``). The twelve runs take about 4 s
together in Verilator, and
``make DESIGN=hoopoe_cm5 bench-four-state`` passed all twelve in the four-state simulator in 23 s at commit 8f4b9b3,
which has the same RTL and cases.

The first draw, on the runs of ``hoopoe_cm`` at five slots alone (commit 8676cb9, folder ``build/signoff/cm5-mutants-0``),
caught 28 of 30 and 20 of 20, and its lines and branches were already all covered. Two mutants survived, and each got
a better case.

======  ==============================================================  =============================================
mutant  change                                                          case that now fails on it
======  ==============================================================  =============================================
20      bit 1 of the first stage of ``u_fifo.u_read_pointer_sync``      ``cm5/packets``: with the read pointer at 3,
        stuck at 0                                                      one waiting command already reads as a full
                                                                        FIFO, so the next packet is dropped and
                                                                        counted (commit 86a230d, folder
                                                                        ``build/signoff/cm5-mutants-1``)
17      ``u_main_reset_sync.stage2`` without its reset                  ``cm5/reset_main``: the command domain's reset
                                                                        then starts only at the next ``cmd_clk`` edge.
                                                                        After a one-cycle reset that begins just after
                                                                        such an edge, the main domain is already out
                                                                        of reset and sees the old write pointer, so the
                                                                        executor pops stale words and the RUN write
                                                                        of 1 among them issues words too early (commit
                                                                        8f4b9b3, caught in the run of 5b4ebf7 above)
======  ==============================================================  =============================================

Each mutant was also built by hand, and its run was seen to fail on the new case. For mutant 17 the first crossing
after the reset was issued, which the model does not allow. The four-slot runs keep their cases, so neither case is
part of ``hoopoe_cm``'s bench, whose draw holds neither mutant.

The nineteen hand-made faults of ``hoopoe_cm`` are listed in ``signoff/hoopoe_cm5.toml`` against the derivative's
runs of the same names, which the sign-off command names without the case folder (``test=muons``). Every patch applies
to ``rtl/`` unchanged, since ``hoopoe_cm5.v`` only instantiates the core. At commit bfc55a9 the faults check
(``--only faults``, folder ``build/signoff/cm5-faults``) caught all nineteen in 386 s on six cores, each in its named
run. The two faults of the TABLES write enable, named for any run, failed ``cm5/workload``. With ``report_ungated`` planted by hand, ``cm5/overflow``
failed in the four-state simulator as well.

Not covered
-----------

- The own checks run without delays. Shift timing and hold are left to the sign-off timing of mode ``shift``.
- ``test_mode`` and ``scan_en`` under functional traffic, and ``scan_out`` in ``func``, are not tested.
- The SRAMs are not scanned and have no built-in self-test path here. Their BIST pins are tied inactive.
- ``eco1/overflow`` runs at the default of four slots, and ``cm5/overflow`` at five. Neither runs at 3 slots.
- The survivor proofs and the idle-slot proof cover the default of four slots, with the clock gate cell and the SRAM
  taken from models written for them. The derivative's draw leaves no survivor, and its idle slots are not proved. The idle-slot proof covers one slot, ``phi_slot[1]``, since every slot is an
  instance of the same modules.
- The slots that a main reset leaves with the new word of a mask write are checked only against the range that the
  reset's timing allows, since the specification does not fix it for crossings in flight.
