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

===============  ===============================================================================================
run              contents
===============  ===============================================================================================
``workload``     a new track pattern in every crossing for hundreds of crossings, the throughput figure and the
                 activity for power
``clusters``     clusters at the strip edges, wide clusters, more clusters than slots, dense frames
``marker``       markers missing or out of place after lock, crossings still evaluated and flagged
``mask_update``  mask writes while triggers run, every confirm strip hit while a slot is withheld, back-to-back writes
``mixed``        random traffic with commands, every feature at once
``muons``        the two-muon case of the review, two muons on one road in either projection, one road a side,
                 three eta roads with one phi road and with none, three- and four-muon cases for the
                 more-than-two flag, and the declustering examples of the specification in both projections
``noise_delay``  noise masks and layer delays of one crossing
``packets``      malformed and cut packets, a full FIFO before lock, a packet just after the first pop
``ranks``        full mask tables, clusters on both sides of every group boundary of the cluster ranks, and four
                 cluster starts in one group above none or one
``reset_cmd``    ``cmd_rst_n`` in mid-packet and at many phases around pushes, packets at E1 to E3 after release
``reset_main``   ``rst_n`` in mid-traffic, through a mask write and its hold time, resets of 1 to 3 cycles, and
                 resets that stop a changed mask write, followed by its rewrite and the TABLES register
===============  ===============================================================================================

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

Every run with layer delays at zero prints the worst latency it saw, and the workload prints the cycles per checked
frame. The runs of commit b78bbaa gave 18 cycles and 3.000 cycles per frame. The eleven runs take about 2 s
together in Verilator. ``make bench-four-state`` runs them in the four-state simulator, and ``make bench-slots``
elaborates the RTL and runs a short case at 3, 4 and 5 slots.

Mutants
-------

The sign-off draw of mutants at commit b78bbaa caught 29 of 30 over all modules and 19 of 20 in control logic, and the
runs reach 468 of 468 lines and 181 of 181 branches. A carry term of the cluster finder's rank adder, drawn after the
shared-road and TABLES changes, survived until the ranks run sent four cluster starts in one group. Two survivors are
left, and reasoning (not a proof) says that no functional test can catch them. An inverted clock at the window gate of
one crossbar loads the window half a cycle early, but its inputs change only on rising edges and the slot reads it a
full cycle later. The slot allocator's ready flag without a reset can stay high for the first cycle of a reset, while
everything that it drives is held in reset. Mutants that show only when a clock gate's test enable rises are set aside,
since ``test_mode`` and ``scan_en`` are held low in functional operation.

The draw held no mutant of the shared-road flags of the sorter or of the TABLES register. Eleven such mutants were
therefore made by hand in a copy of the RTL (each shared-road flag stuck at 0 or with a wrong count, the TABLES reset
value, data bit, write enable, address and reset, and the flag left out of the record), and every one failed at least
one run.

Own checks
----------

=====================  ========================================================================================
target                 what it checks
=====================  ========================================================================================
``check-scan``         traces the eight chains of the routed netlist of each revision (length and clock, every
                       scan flop on exactly one chain) and shifts a pseudo-random pattern through all of them in
                       ``shift`` conditions, expecting it at ``scan_out`` after exactly the chain's length
``check-reset``        a four-state simulation of the RTL and of each routed netlist from an unknown start, which
                       requires every output to be known and zero from the edge that samples ``rst_n`` low and
                       known through 300 idle cycles after release
``check-floorplan``    utilization over the L, keep-outs, pin sides, macro orientation, chains and routing layers
                       on the placed design and the flow's settings, and the reduced outline's step count and
                       utilization as the placed base revision predicts them
``check-layout-*``     the same on each routed revision
``check-kept-pins``    every pin on the west, north and notch edges identical in position and layer in both
                       revisions, and the south pins in the same order and x positions
=====================  ========================================================================================

Each was seen to fail once on a bad input. ``make check-scan-negative`` cuts chain 3 at its 401st flop,
``make check-reset-negative`` removes the reset of ``trig_data``, and ``make check-outline-negative`` gives the
reduced-outline rule a base outline of H = 2.05 mm, where five steps are needed and 43.5% becomes 48.3%. A check that
cannot run fails.

The routed netlist of both revisions has chains of 824 flops (0 to 5), 822 (6) on ``clk`` and 426 (7) on
``cmd_clk``, with all 6,192 flops on a chain (placement of commit 29c6c94).

Not covered
-----------

- The own checks run without delays. Shift timing and hold are left to the sign-off timing of mode ``shift``.
- ``test_mode`` and ``scan_en`` under functional traffic, and ``scan_out`` in ``func``, are not tested.
- The SRAMs are not scanned and have no built-in self-test path here. Their BIST pins are tied inactive.
- The slots that a main reset leaves with the new word of a mask write are checked only against the range that the
  reset's timing allows, since the specification does not fix it for crossings in flight.
