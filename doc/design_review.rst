Design review
=============

The plan was reviewed before design work, against the requirements alone, by working concrete cases through it. Each
finding below was fixed in the plan, and each fix is covered by a bench run, a flow run or a check in this repository.
Bench runs are named by their plusargs (``+test=NAME``) in ``design.json``.

A second review of the plan, after the first sign-off, gave R12 to R15. R12 and R13 were faults of the design as
built and were fixed in the specification, the model and the RTL. R14 and R15 were already handled by the sizing and
by the interface specification, and each now has a check or directed test of its own. The review of the plan's
release 1.2, ECO 1 (the overflow report), gave E1 to E3, which concern the ECO revisions of that release. The review
of release 1.3's plan, power recovery and a planned clock distribution, gave P1 to P5. The review of release 1.5's
plan, the derivative ``hoopoe_cm5`` at five slots, gave D1 and D2 and four notes for the floorplan (D-N1 to D-N4).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The frame register reloads with crossing N+1 when the cluster finder finishes N, so N's roads meet N+1's confirm hits, and the window, center and pivot bits reload before threshold 2 and declustering use them.
     - Confirm strips held for a second crossing. The window register loads on the first read-data edge and holds three beats. Center, pivot bits and valid travel down the slot pipeline.
     - ``test=workload`` and ``test=mixed``: a new pattern in every crossing, every trigger word and readout record checked against the model
   * - R2
     - serious
     - Rows of four macros at W = 3.2 mm leave 62 um west of the rows, about 260 vertical tracks against about 700 wires between the north-west leg and the south channel.
     - No rows of four with eight SRAMs. Extra width goes to the west region.
     - First placement and global route with the congestion map (runs/), and ``checks/floorplan.tcl`` on the macro arrangement and orientation
   * - R3
     - serious
     - A south edge moved by 118 um shifts rows (3.78 um) and tracks (0.42, 0.48 um) by a fraction of a pitch, so kept pins move or leave the grid.
     - The move is a whole multiple of 30.24 um, rows and tracks keep the base origin.
     - ``flow/pins.tcl`` places both revisions from one table, and ``make check-kept-pins`` compares the kept-edge pins of both routed revisions (289 identical in runs/signoff-3.rst)
   * - R4
     - serious
     - A reset in mid-packet, or a packet right after a reset, leaves a payload word decoded as a header whose length swallows the next real header.
     - Packets are unbroken runs separated by an idle cycle, the assembler waits for an idle cycle after any reset, a wrong length is dropped and counted.
     - ``test=reset_main`` and ``test=reset_cmd``: each reset in mid-packet, and packets in the first cycles after it, every executed command checked against what was sent
   * - R5
     - serious
     - ``cmd_rst_n`` falling just before a ``cmd_clk`` edge clears push and data inside the FIFO's setup window, giving a half-zeroed command or a torn pointer.
     - The assembler's reset is the synchronizer's output, so it acts on clock edges. The main reset keeps its asynchronous assertion.
     - ``test=reset_cmd``: ``cmd_rst_n`` pulses at many phases around pushes, with every executed command one that was sent whole
   * - R6
     - moderate
     - Three main periods equal one command period to 0.1 ps, so crossing paths are timed with a 0.1 ps window and fail, and unbounded ones fail ``constrained``.
     - Every path between the clocks gets ``set_max_delay -ignore_clock_latency`` of at most 8 ns and ``set_false_path -hold``.
     - ``signoff run --early`` in CI (sdc, constrained, exceptions) and the crossings check of the whole sign-off
   * - R7
     - moderate
     - At 44.0% in the base outline the reduced outline reaches 47.9%, leaving 0.4% of the cell area for re-buffering.
     - The base is aimed at 43.5 to 43.7%, leaving about 2.6% (derived in the specification).
     - ``checks/floorplan.tcl`` measures utilization over the L on both routed revisions (43.66% and 47.77%, runs/signoff-3.rst)
   * - R8
     - moderate
     - The plan gave 0.85 ns of SRAM input hold, while the slow Liberty needs up to 1.38 ns, so two or three delay cells per input are missing from the area estimate.
     - Per-pin values in the specification, ``A_BM`` tied high, one registered write-data bus, the delay cells counted in the area budget.
     - Hold at the slow and fast corners in the whole sign-off, and the area budget in the specification
   * - R9
     - moderate
     - Two muons at eta 30 and 100, phi 90 and 20 fire four pairs, so the more-than-two flag is set and a ghost pair can take second place.
     - Candidates counted as the larger of the fired eta and phi road counts. The second candidate shares no road with the first.
     - ``test=muons``: the two-muon case and three- and four-muon cases
   * - R10
     - moderate
     - A mask write named one slot, so a full table took about 9,200 crossings in which a muon's result depended on its slot.
     - A mask write names a projection and a word and is written into each slot of the projection in consecutive crossings, with a record bit set.
     - ``test=mask_update``: mask writes during triggering, the model predicting the table of every slot in every crossing
   * - R11
     - moderate
     - At five slots {projection, slot, threshold, center} needs 13 bits and the 12-bit address aliases slots 4-7.
     - A mask write carries {projection, threshold, center}, 10 bits at every size.
     - ``make bench-slots``: elaboration and a short simulation at 3, 4 and 5 slots
   * - R12
     - serious
     - Two muons at eta 20 and 90 share phi road 50. The second pair had to share no road with the first, so it was
       rejected, and the count of max(2, 1) left the more-than-two flag low: the second muon was lost without a flag.
     - When one projection has exactly one fired road and the other two or more, the second candidate is the best
       pair other than the first. The count stays 0 when either projection has no fired road.
     - ``test=muons``: eta 20 and 90 on phi 50 and its mirror, one road a side, three eta roads on one phi road,
       three eta roads and no phi road, two roads a side
   * - R13
     - moderate
     - A main reset after slots 0 and 1 of a mask write leaves slots 2 and 3 with the old word, and the record's bit
       for differing copies is clear after the reset, so a cluster fires or not by the slot it lands in.
     - The TABLES register (0x014) is set by every main reset and cleared only by a command, and the record's
       tables-differ bit is set while it is 1. Software rewrites the stopped word before it clears TABLES.
     - ``test=reset_main``: four resets inside a changed mask write, the same cluster probed in every slot, then the
       rewrite, TABLES cleared and set again, with a command and hits in the first cycle after each reset
   * - R14
     - moderate
     - The south edge moves in whole 30.24 um steps, so above H of about 2.04 mm four steps remove less than 8%, five
       remove nearly 10%, and a base revision at 43.5% reaches 48.3% in the reduced outline.
     - Already handled. The sizing chose ``NUM_SLOTS`` and the outline so that four steps remove 8.6% (H = 1.898 mm).
       The floorplan check now predicts the reduced utilization from the placed base revision.
     - ``make check-floorplan`` in CI (4 steps, 8.61% removed, 47.66% predicted), and ``make
       check-outline-negative``, which must fail an outline of H = 2.05 mm
   * - R15
     - moderate
     - With distance 4, roads at 40 and 44 of equal threshold, or a chain at 40, 44 and 48, have no defined result if
       "the lower road" is read as lower threshold or lower center, or the pairs are judged one after another.
     - Already handled in the interface specification. The lower code is dropped, the upper slot (higher center) on a
       tie, and all pairs are judged on the roads before any is dropped. The examples are now given there.
     - ``test=muons``: the examples at distance 4 in both projections, with the record's road codes checked
   * - E1
     - medium
     - The reduced revision's timing views read 13.1 ps low at the slow corner against the hand-off check's 10 ps,
       because of its clock tree, which a metal-only ECO keeps, so the check fails on ``reduced-eco1`` as planned.
     - The hand-off check must pass every other item on both ECO revisions, and the view offset may stay, no larger
       than release 1.1's, as an open item until the hand-off scripts remove its cause.
     - ``make check-handoff`` on ``base-eco1`` and ``reduced-eco1``, with the offset in runs/release-1.2.rst; closed in
       release 1.3 by the buffer against each clock pin, with ``make check-handoff`` passing on both revisions
       (runs/release-1.3.rst)
   * - E2
     - low
     - The spare report fails on a ``spare_*`` cell with a connected output, and renaming a used spare out of the
       pattern gives the frozen check as many cells added and removed as spares used, against a target of none.
     - Used spares keep their names. The ECO stage lists the spares it uses, and the spare report of an ECO revision
       leaves out exactly those.
     - The frozen check's ``cells_added`` and ``cells_removed`` at 0 in the ECO configuration's whole runs, and
       ``make spares-report-negative-eco``, which fails on ``base-eco1`` with one used spare left off the list (both
       at release 1.2, commit 9fa8440; release 1.3 has the change in its RTL and uses no spare)
   * - E3
     - low
     - After a main reset nothing is issued until RUN is written again, and that write sets bit 1 from its data, so a
       mutant of bit 1's reset value survives the planned reset test.
     - The reset value is specified as invisible at the ports. Equivalence holds the netlist's reset to the RTL's,
       and the mutant is answered by a proof. The test is a main reset while bit 1 is 1, then a RUN write of 1 and
       crossings with overflow, which must give release 1.1's bits 30 and 31.
     - ``test=eco1/overflow``, now a run of ``design.json``, and the tasks ``overflow_reset`` and
       ``overflow_no_reset`` of ``make prove-survivors`` (the reset value set to 1 and the reset removed, both proved
       invisible), with the equivalence and rtl checks of every whole run
   * - P1
     - serious
     - The reduced core is 0.9139 of the base core, so a base revision at 43.9% already fills 48.04% of the reduced
       core, and the power changes can free more area than separates release 1.1 from 43.50%, which a frozen outline
       cannot take back.
     - The base band is 43.50% to about 43.77%. Every power change states its area, freed area goes first to spare
       cells up to 1% of the cells, and a routed base figure below 43.50% fails the floorplan check and stands in signoff/pending with its cause.
     - The area columns of runs/power-2.rst, the spare count of ``flow/spares.tcl`` (16 gates a group), and ``make
       check-layout-base`` on release 1.4's base revision (43.37%, failed, runs/utilization-1.rst)
   * - P2
     - serious
     - Holding an idle slot's pivot bits with its window lets a slot that fired in one crossing fire again in the next,
       idle or withheld, on its old window and read data, since declustering takes the codes without the valid flag.
     - An idle or withheld slot holds only its crossbar offsets and window registers. Its pivot bits reload in every
       crossing, so it reads code 0.
     - ``make prove-idle-slot`` (a slot that fired with code 3 and is idle, or withheld, in the next crossing ends
       with code 0, both sequences reached) and ``make prove-idle-slot-negative``, which holds the pivot bits too and
       fails
   * - P3
     - serious
     - A split of the south channel at x = 1,831 um runs through row N's centre SRAMs, and a tree balanced to one
       arrival puts each SRAM at the mean, later than the earliest of its 64 read registers, so the SRAM read and the
       hold of the SRAM inputs lose their margin.
     - The channel is split at a gap of row N, so each SRAM and its read registers share a region, and each
       ``A_CLK`` is tapped above the leaves with an early margin of at least 0.10 ns at both corners.
     - ``make clock-report`` with that bound on both revisions at both corners (least margins
       0.828 and 0.348 ns on the base revision, 1.074 and 0.453 ns on the reduced one, slow and fast), and ``make
       clock-report-negative``, which fails a margin under 0.10 ns
   * - P4
     - minor
     - Threshold 0 is read before its window exists, so skipping its read for an empty window would move a cycle.
     - Only the reads of thresholds 1 and 2 are skipped, with the window's OR formed at the crossbar.
     - runs/power-2.rst, change 3: the skip was built that way and measured. It cut the SRAM reads by 2.6% and the
       SRAM power by 0.163 mW, but cost more in the OR trees and the tree, so it was reverted (commit 262b1c2)
   * - P5
     - minor
     - A setup floor of +0.5 ns would give away the margin of releases 1.1 and 1.2, and a later metal-only change,
       whose floor is +0.9 ns, would fail before it started.
     - The floor is +0.9 ns.
     - The goal ``setup_slack_ns`` of at least 0.9 in ``signoff/hoopoe_cm.toml``, met in signoff-8 (+1.595 ns on the base revision and +1.695 ns on the reduced one)
   * - D1
     - minor
     - The derivative's first outline goal, die area over standard-cell and SRAM area between 3.06 and 3.15, admits
       43.1% to 44.3% over the L at its die-to-core ratio of 1.357, so a die 0.9% larger than 43.5% allows, or one
       above 44%, passes, and the routed utilization had dropped out of the derivative's targets.
     - The locked band is 3.08 to 3.125 (44.1% to 43.4%), and the routed utilization over the L, 43.5 to 44.0%, is a
       target of the derivative's own floorplan check.
     - The goal ``die_per_placed_area`` of ``signoff/hoopoe_cm5.limits.toml`` in the derivative's whole sign-off,
       ``make DESIGN=hoopoe_cm5 check-layout-base`` on its routed layout, and ``make DESIGN=hoopoe_cm5
       check-floorplan-negative``, which fails the placed derivative in an outline 82.56 um wider (43.03%)
   * - D2
     - minor
     - The lock gains the derivative's limits file after release 1.4, so the sign-off of release 1.2, 1.3 or 1.4
       from its own commit fails the lock check, while the README says those releases are rebuilt and signed off from
       their commits.
     - An earlier release is judged with the lock of its own release, and its layouts are unaffected.
     - The README's Building and testing section and the release notes (doc/release.rst) say so
   * - D-N1
     - note
     - A row of four SRAMs in the derivative's south leg would leave a west strip of about 136 um.
     - It is not the fallback. An alternative floorplan is derived from the strip table.
     - ``flow/macros.tcl`` (rows of three and two stacked pairs) and ``make DESIGN=hoopoe_cm5 check-floorplan``
       on the macro arrangement
   * - D-N2
     - note
     - The stack's west edge lies about 70 um west of row N's west end, so routes between the channel and the stack's
       gaps pass west of the stack.
     - The derivative's corridor starts at the west end of row N, west of the stacked pairs.
     - ``make DESIGN=hoopoe_cm5 strip-table`` and the derivative's first global route (runs/floorplan-5.rst)
   * - D-N3
     - note
     - Row N's gap at the clock split lies under the notch.
     - The trunk's channel leg takes the passage above row N and drops down the split's gap.
     - ``make DESIGN=hoopoe_cm5 clock-report`` and its picture (runs/clock-tree-5.rst)
   * - D-N4
     - note
     - The specification said that ten SRAMs need a row of four in the south leg.
     - The sentence is corrected: ten SRAMs fit in rows of three and two stacked pairs.
     - doc/specification.rst, Sizing
