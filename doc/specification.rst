Specification
=============

hoopoe-cm is the trigger path of the endcap muon trigger ASIC. It takes 640 strip hits per bunch crossing from the
front-end deserializer, finds clusters in the pivot station, opens one road per cluster in the confirm station and
tests each road against three momentum thresholds with a 3-of-4 majority. Roads of the eta and phi projections are
paired into regions of interest, and the two best candidates leave as one 32-bit trigger word per crossing, with a
64-bit readout record beside it. The block is one flat level, ``hoopoe_cm``, in IHP SG13G2, with one 512x64
single-port SRAM per slot. The derivative ``hoopoe_cm5`` holds it at five slots, with ten SRAMs, in an outline of
its own (`Five slots`_, `Layout of the derivative`_).

What is seen at the ports and registers is given in :doc:`interface`. This page gives the structure behind it, the
clocking, the floorplan and the budgets from which the constraints and the layout scripts are written.

Clocks and modes
----------------

=========  ===========  =============  ========================================
clock      port         period         source
=========  ===========  =============  ========================================
main       ``clk``      8.3167 ns      chip clock generator, 3 x 40.08 MHz
command    ``cmd_clk``  24.950 ns      link receiver, asynchronous to ``clk``
=========  ===========  =============  ========================================

======  ==============================================================================================
mode    conditions
======  ==============================================================================================
func    ``scan_en`` and ``test_mode`` low, both clocks at their own periods
shift   ``scan_en`` and ``test_mode`` high, both clock ports at 40 ns (25 MHz)
======  ==============================================================================================

Setup is checked at the slow corner (1.08 V, 125 C) with 250 ps of uncertainty, and hold at the slow and fast corners
with 50 ps. Cells and nets carry 5% derates, early and late. The design is one level, so its timing is flat and no
budget is shared out between levels.

Both clocks run at an exact ratio of three, but their sources are independent, so the two domains are treated as
asynchronous. Every path between them is a Gray pointer, a FIFO word qualified by a synchronized pointer, or a reset
synchronizer. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 8 ns with ``set_false_path -hold``. The
bound is under one main period, so a Gray pointer bit reaches its synchronizer before the next one can change.

Resets
------

``rst_n`` is registered once at its pin. The register and ``test_mode`` form the main reset, which clears the main
domain through a buffered tree timed for recovery and removal. In the command domain the main reset passes a reset
synchronizer (asserted at once, released after two ``cmd_clk`` edges) and clears the packet assembler, the write side
of the command FIFO and the dropped-packet counter. ``cmd_rst_n`` passes a two-stage synchronizer whose output is a
synchronous reset of the packet assembler alone, so a reset arriving near a clock edge can never tear a FIFO push
apart. ``test_mode`` holds every reset released, so scan shift is never disturbed by a reset.

Pipeline
--------

The main clock runs at three times the crossing rate, so every stage holds one crossing for three cycles and every
crossing carries its own context down the pipeline.

=====================  ====================================================================================  =======
unit                   function                                                                              cycles
=====================  ====================================================================================  =======
input framer           pin registers per beat, layer delay, noise mask, frame assembly                       4
cluster finder (x2)    OR of the pivot layers, cluster edges, half-strip centers, pipelined priority encode  3
slot allocator (x2)    clusters to free slots, skipping a slot withheld for a mask write                     1
window crossbar        32 of 96 confirm strips per layer and slot, from ``clamp(floor(3c/4) - 16, 0, 64)``   2
mask SRAM              address ``{threshold, center}``, one threshold per beat, read data registered         2
coincidence            AND with the window, OR per layer, 3-of-4 majority                                    3 beats
declustering           drops the weaker of two close fired roads                                             1
pairing and sorter     eta-phi pairs, the best pair and the best one beside it, count and flags              3
output                 trigger word and readout record on a crossing boundary                                1
=====================  ====================================================================================  =======

The confirm strips of crossing N are held for a second crossing, so the crossbar of crossing N selects from N's
strips while the framer assembles N+1. The window register loads on the first read-data edge and holds through the
three thresholds. The design latency is 18 cycles from beat 0 at the pins to the trigger word at the pins, against the
limit of 24. The six spare cycles are held for transport registers that the floorplan may need between the framer
region and the far SRAMs. No threshold stage can be added, since each slot reads exactly one threshold per beat.

The SRAM's read registers load only in the cycle after a read, since the macro's output changes only at an edge with
``A_MEN`` and ``A_REN`` high. Every threshold of an occupied slot is read, also when its window holds no hit. Skipping
the reads of thresholds 1 and 2 for an empty window (threshold 0 is read before the window exists) cost more in the
window's OR than it saved in the SRAMs on the workload (runs/power-2.rst).

A slot without a cluster, or withheld for a mask write, keeps its crossbar offsets and both window registers, and its
SRAM stays off. Its pivot-layer bits are loaded in every crossing, with the allocator's zeros, and with both pivot
bits at 0 no more than two of the four layers can agree, so it reads code 0 although its window and read data are
those of an older crossing. The declustering takes the codes without the valid flags, so the pivot bits must never be
held with the window. ``make prove-idle-slot`` proves this (see :doc:`verification`).

Five slots
----------

The derivative ``hoopoe_cm5`` is a level of its own. Its top module of that name has the ports of ``hoopoe_cm`` and
holds one instance ``u_core`` of ``hoopoe_cm`` at ``NUM_SLOTS`` = 5, so that its netlist, views and GDS carry their
own name, and instance paths gain the prefix ``u_core``. The RTL of ``hoopoe_cm`` is not changed, so the four-slot
netlist stays that of release 1.4.

Every unit of the table above keeps its cycles at five slots. The cluster finders encode the five lowest clusters,
the allocators fill five slots, the declustering judges ten pairs of roads per projection instead of six, and the
sorter pairs five eta roads with five phi roads. Their cones grow, but no register is added. The mask-write sequencer
withholds slots 0 to 4 in turn, and a mask write holds the executor for ten crossings at most. The derivative's
latency is therefore the design value of 18 cycles, which every one of its twelve bench runs measured at commit
5b4ebf7, with 3.000 cycles per frame on its workload (``signoff run signoff/hoopoe_cm5.toml --only
lock,design,bench,mutants,coverage``, see :doc:`verification`). The sign-off configuration holds both latency bounds
at 18 cycles. Its layout is described in `Layout of the derivative`_.

The cones that grow with the slots were timed after placement repair by ``make cone-timing``, at the slow corner in
mode ``func`` with the scan multiplexers, clock gates, 5% derates and 250 ps of uncertainty of the constraints, ideal
clocks and the sign-off's slow-corner capacitance. The table gives the worst setup slack into each cone's registers,
at four slots on release 1.4's base placement and at five on the derivative's floorplan F5 (commit e1e13a1), which
differs from the final one only in the upper stacked pair, placed one row lower (runs/floorplan-5.rst).

=============  ===============================  ==========  ==========  =============
cone           worst register group             four slots  five slots  cells on path
=============  ===============================  ==========  ==========  =============
eta finder     ``group_base``, ``first_strip``  1.294 ns    1.159 ns    16 to 20
phi finder     ``last_strip``, ``group_base``   1.673 ns    1.247 ns    17 to 20
eta allocator  ``pivot0/1``, ``center``         2.707 ns    3.343 ns    12 to 13
phi allocator  ``pivot0/1``                     2.241 ns    3.353 ns    6 to 13
declustering   ``eta_near``, ``phi_near``       2.786 ns    2.626 ns    24 to 26
sorter         ``second_eta/phi``               3.880 ns    3.012 ns    21 to 25
=============  ===============================  ==========  ==========  =============

Every stage keeps more than 1.1 ns of the 8.3167 ns period before the clock tree, so no register is needed inside
the latency limit. The cluster finders' first two stages, which count the clusters below each group and find the
first and last strip of each cluster, keep the least margin at both sizes. The sorter's second candidate loses
0.9 ns. The worst placed path of the whole design is an SRAM read, as at four slots.

Configuration path
------------------

Packets are assembled in the command domain and queued as commands of opcode, 12-bit address and 64-bit data in a
four-entry asynchronous FIFO with Gray pointers. The main domain executes one command at a time at crossing boundaries.
A mask write names a projection and one word, and the main domain writes that word into each slot of the projection in
consecutive crossings, withholding one slot per crossing. Every SRAM takes its write data from one registered bus
(``A_DIN``), and ``A_BM`` is tied high because writes are whole words.

A main reset can stop a mask write between two slots, and the SRAMs keep their contents, so the slots of a projection
may then disagree. The sequencer's state is lost with the reset, so the block cannot tell whether this happened. The
TABLES flag is therefore set by every main reset and cleared only by a command, and the readout record shows it in
every crossing until software has written the tables again and cleared it.

RUN bit 1, the overflow report of :doc:`interface`, is a register of its own
(``u_config.u_registers.overflow_report``), loaded from write-data bit 1 whenever RUN is written and cleared by the
main reset. Its only reader is the output formatter. While the report is set, the formatter ORs the sorter's two
overflow flags into bit 30 of the word and flips the parity bit 31 when that sets bit 30. Both bits are formed in
front of the output registers (``trig_data[31:30]`` and ``rdo_data[31:30]``), so the word leaves at the same cycle as
without the report. The report came with release 1.2's ECO 1 and is part of the RTL from release 1.3.

Sizing
------

``NUM_SLOTS`` sets the slots per projection (3 to 5, planned 4). One SRAM serves each slot, so the block holds
``2 x NUM_SLOTS`` SRAMs. The value is chosen from trial synthesis to come nearest 32,000 standard cells, and the
floorplan follows it.

Trial synthesis of the RTL at commit e75d90a, at the slow corner, gave these counts.

=============  ======  ===========  ============  ====================  ==============
``NUM_SLOTS``  SRAMs   cells, all   cells, logic  standard cells (um2)  macros (um2)
=============  ======  ===========  ============  ====================  ==============
3              6       22,671       21,206        423,477               900,614
4              8       26,500       24,810        483,496               1,200,819
5              10      31,620       29,482        552,141               1,501,024
=============  ======  ===========  ============  ====================  ==============

By count alone 5 comes nearest 32,000, but 5 cannot meet the reduced outline. Synthesis area grows by about 30% through
scan, the clock tree and repair, and the SRAM hold cells add about 5,000 um2 per SRAM, so at 5 the cells and macros
come to about 2.27 mm2 and the core at 43.6% to 5.21 mm2, with W = 3.33 mm. A strip of four times 30.24 um then
removes only 7.7% of the core, so the reduced outline needs five (151.2 um, 9.7%), and its utilization becomes
43.6% / 0.903 = 48.3% before any re-buffering. The four-step strip removes 8% only while W is at most 3.23 mm, which
bounds the standard cells at 0.93 mm2 with eight SRAMs and at 0.63 mm2 with ten. ``NUM_SLOTS`` is therefore 4, the
nearest value whose outline meets both utilization limits. Ten SRAMs fit in rows of three with two stacked pairs in
the north-west leg, which the derivative ``hoopoe_cm5`` uses in an outline of its own without a reduced revision
(`Layout of the derivative`_). A row of four in the south leg would leave a west strip of about 136 um.

Floorplan
---------

The outline is a rectangle of width W and height H = W/1.6 with its north-east quarter (W/2 by H/2) removed for the
link transmitter and the clock generator. Utilization counts standard cells (fill and decap excluded) and macros over
the L-shaped core. The base outline is aimed at 43.5 to 43.7% so that the reduced outline stays under 48%. The
floorplan check holds a routed base revision to 43.5 to 44.0%, since the spare cells (see `Spare cells`_) came after
the outline and the reduced revision's 48% is judged on its own and predicted from the base.

With about 0.85 mm2 of standard cells after the clock tree and repair (the SRAM hold delay cells included) and
8 x 784.48 x 191.34 um2 = 1.201 mm2 of SRAM, the core at 43.6% is 4.70 mm2. The L covers three quarters of W x H, so
0.75 W^2 / 1.6 = 4.70 mm2 gives W = 3.17 mm and H = 1.98 mm. These figures are planning estimates.

The scripts size the outline from the synthesized netlist and the growth measured on routed runs (12% from the scanned
netlist to the routed layout). At ``NUM_SLOTS`` = 4 the die is 3026.88 by 1897.56 um with a notch of 1513.44 by
948.78 um, and the core stands 9.6 um inside it in x and 7.56 um in y. The L-shaped core is 4.226 mm2, and the routed
base revision fills 43.70% of it with 0.646 mm2 of standard cells and 1.201 mm2 of SRAM (release 1.1). W is below the
3.23 mm at which a four-step strip stops removing 8% of the core.

The SRAMs stand in three groups. Row S holds three along the south edge, MX with pins north, aligned to the east
edge. Row N holds three with their top edges at the top of the south leg, R0 with pins south. The north-west pair
stands against the notch's west edge, R0 above and MX below. The logic is placed by timing at a density of 0.4, with
two exceptions. The cells of the pair's two slots are fenced into the gap between the pair during global placement,
and a soft blockage keeps cells out of a corridor along the west end of row N, up to the pair, where most routes
between the channel and the pair turn. The corridor is 85 um wide and starts 50 um below row N in the base
revision, and 130 um wide from 100 um below row N in the reduced one, whose channel is 121 um lower for the same
logic and whose first global route overflowed there (runs/strip-1.rst). The table gives where the logic lands (``make
floorplan-units`` on the base revision of run congestion-2, built without the spare cells, after placement repair).
For this table the channel between rows S and N is split at x = 1,831 um, the middle of row N's centre SRAM. The
clock regions split it instead at a gap of row N (`Clock tree`_).

The SRAMs block Metal1 to Metal4, so a net crosses row N only at its two gaps of 9.44 um or west of it, and reaches
the pair's gap from row N's gap by the notch through the 9 um passage above row N and the strip of 9.92 um between
the pair and the notch. Metal5 over the SRAMs is open, but a net reaches it only where the layers below are, in a
gap or along an SRAM's edge. In the reduced revision global routing is kept off Metal5 over the SRAMs of row N and
the pair, but for the gcell rows along their north and south edges, because its first route took nets up into the
mouth of row N's gap by the notch only to climb onto that lane, and they took the tracks that the crossing nets
need (runs/strip-1.rst). The base revision keeps the lane, which carries nets that would otherwise crowd its
narrower corridor. The first global route overflows by 6 tracks (base) and 4 tracks (reduced), against targets of 8
and 11 (``make check-overflow``, on the layouts of commit c73e6e4).

=======================  ===========  =======  ==============================================================
region                   cell area    density  contents
=======================  ===========  =======  ==============================================================
west, x below 645 um     0.245 mm2    21%      half of the framer, the phi cluster finder and half of the eta
                                               finder, the phi allocator, declustering, sorter and output
                                               formatter near the readout pins, 58% of the configuration path
south channel, west      0.260 mm2    40%      the other halves of the framer and the eta finder, the eta
                                               allocator, the crossbars of column 0 and of the pair, parts of
                                               the others, the row slots of column 0 and half of column 1's,
                                               30% of the configuration path
south channel, east      0.070 mm2    11%      the rest of the crossbars of columns 1 and 2, the other half of
                                               column 1's slots and the slots of column 2
north-west gap           0.027 mm2    6%       the pair's two slots
=======================  ===========  =======  ==============================================================

The plan put the crossbars in the west region and the configuration path beside the notch. The placer instead puts
the crossbars between the framer and the slots, where the 384 confirm bits and each 64-bit window are both short,
and the configuration path between the command pins and the eight SRAM write ports. Each window is registered in its
crossbar and again in its slot, so the run east to the far SRAMs takes a whole cycle. Holding every slot's window
and address registers at its SRAM (regions-1), the read side at the SRAMs, or the crossbars in the west region
(congestion-1) gave no better slack, overflow or wire length. The pair differs, since its SRAM pins face away from
the channel. Placed freely, half of its coincidence logic settled in the channel, so a window path crossed row N
twice in one cycle and detoured by some 2 mm at global routing. Holding the pair's crossbars in or beside the gap
drew the confirm bits or the notch pins' nets through the strip by the notch instead (congestion-2). The longest net
on an SRAM pin is the shared mask write-data bus, 2.22 mm of half-perimeter from row S to the pair. The reduced
revision places alike, with the channel's west half at 41% and its east half at 17%.

Each SRAM has its signal pins on Metal2 along the long edge that faces its logic, and blocks Metal1 to Metal4.
Signals cross a macro only east-west on Metal5, and north-south traffic passes
only at the 9.6 um gaps of row N, in the 9.9 um strip between the pair and the notch, or west of row N.

Pins follow the data flow.

============================================  =======================================================
ports                                         edge
============================================  =======================================================
``hit_data``, ``hit_mark``                    west, above the reduced south edge
``clk``, ``cmd_clk``, ``rst_n``, ``cmd_*``,   notch's west edge, level with the north-west channel
``trig_*``
``rdo_*``                                     south, west of row S
``scan_*``, ``test_mode``                     north, west of the north-west pair
============================================  =======================================================

Reduced outline
---------------

The south edge moves north by a whole multiple of 30.24 um, which is eight rows of 3.78 um, 72 tracks of 0.42 um and
63 tracks of 0.48 um, so rows and tracks keep the base origin and every kept pin stays on the routing grid. The smallest
such move that removes at least 8% of the core is four multiples, 120.96 um: at W = 3.17 mm it removes
0.383 mm2, or 8.2% of 4.70 mm2. On the measured outline it removes 8.6%, leaving a core of 3.862 mm2, which the
routed reduced revision fills to 47.92% (release 1.1). Row S moves north with the edge, and the south channel
narrows to about 0.45 mm.

Because the move is a whole number of steps, the removed share jumps as H grows. Above H of about 2.02 mm (W of
3.23 mm, or H of 2.04 mm once the core margins are counted) four steps remove less than 8%, five remove nearly 10%,
and a base revision at 43.5% would exceed 48% in the reduced outline before any re-buffering. ``checks/floorplan.tcl``
therefore predicts the reduced utilization from the placed base revision at every CI run, with the step count that
the rule gives, and fails above 48%.

The reduced core is then 4.32 mm2. At 48% it holds 2.07 mm2 of cells and macros, against 2.05 mm2 in the base
revision at 43.6%. The difference, about 0.022 mm2 or 2.6% of the standard-cell area, is the allowance for the
re-buffering of the frozen netlist in the narrower channel. At 44.0% the allowance would fall to about 0.5%.

Power
-----

The grid has Metal1 followpin rails, horizontal Metal5 straps and vertical TopMetal1 straps, which are the block's
power pins. The chip feeds them from TopMetal2. Over each SRAM, Metal5 straps cross its Metal4 supply pins and leave
Metal5 tracks between them for east-west signals, which the reduced revision's global routing leaves unused over row
N and the pair (`Floorplan`_). The notch has no grid. Static IR drop is at most 2% of the supply on each rail (24 mV
at 1.2 V). The block is one level, so it takes the whole allowance. Release 1.4 drops at most 1.441 mV (0.120%, base)
and 1.439 mV (0.120%, reduced), on VSS under the three split buffers of the ``clk`` trunk, which share one rail fed
from its west end (runs/ir-1.rst), and no segment or via of its grid carries more than 0.194 of the technology LEF's
DC current density (signoff-9, ``make grid-current``, runs/grid-current-1.rst). Release 1.3 dropped 1.480 and 1.455
mV.

Workload power
~~~~~~~~~~~~~~

The sign-off computes the power of the routed netlist at the typical corner, with its own parasitics and the activity
of its simulation of the bench run ``test=workload`` at 8.3167 ns. Release 1.2 drew 29.63 mW (base) and 29.58 mW
(reduced). Release 1.3 is held to 26.6 mW, 10% below the lower of the two, and its clock figure (the clock tree's
buffers and gates) to 20% below release 1.2's, at most 6.49 mW (base) and 6.37 mW (reduced). The first is a goal of
``signoff/hoopoe_cm.toml``. The second differs between the revisions and is judged in the release record.

Clocking dominated release 1.2 (runs/power-1.rst). Internal power was 78% of the total, and most of it was drawn at
the clock pins of registers on every edge that reached them. A register on the free clock cost about 5.7 uW whether
its data moved or not, and one behind a gate that opened every third cycle about 1.4 uW. The 968 registers with a
load multiplexer and the 922 without an enable that stood on the free clock drew 10.3 mW between them, the tree's
buffers 8.0 mW, the SRAMs 3.2 mW and the logic 1.9 mW. The measures below were chosen from that breakdown, and each
was measured on a base layout of its own (runs/power-2.rst):

=================================================  ==========  ================  ===============================
measure                                            gain, mW    synthesized area  note
=================================================  ==========  ================  ===============================
SRAM read registers behind a gate opened after a   2.78        +915 um2          the macro's output changes only
read                                                                             at a read
a gate in place of the load multiplexers of each   4.26        -16,734 um2       33 gates, one per enable
group of eight or more registers
idle or withheld slots hold their crossbar         2.26        +108 um2          pivot bits still reload
offsets and windows
reads of thresholds 1 and 2 skipped for an empty   -0.09       +2,586 um2        reverted, since 96% of those
window                                                                           reads have a hit in the window
the planned clock distribution (`Clock tree`_)     0.72        fewer buffers     on release 1.2's netlist
=================================================  ==========  ================  ===============================

The workload fills a slot in only 14 to 28% of crossings, so holding the windows of idle slots saves nearly as much
as gating the enable groups. The planned clock distribution was measured on release 1.2's netlist with its 40 gates,
where it cut the clock figure from 8.12 to 7.40 mW (base, runs/clock-tree-3.rst), and not apart on the final netlist.
Release 1.3 drew 20.04 mW (base) and 20.47 mW (reduced), with clock figures of 5.60 and 5.94 mW (signoff-8), 32%
and 31% below release 1.2 in total and 31% and 25% in the clock figure. Release 1.4 draws 20.20 and 20.58 mW, with
clock figures of 5.78 and 6.07 mW (signoff-9), 3.2% and 2.2% above release 1.3's, with 32 and 35 more ``clk`` tree
buffers from the lift of early branches (`Clock tree`_). The target for the clock figure is within 5% of release
1.3's. Downsizing after routing was estimated at 0.2 mW at most, within the spread between two
layouts, and was not made. The framer's delay lines (640 registers, about 1.2 mW) load in every crossing although
the workload sets no layer delay. Holding them while their delay is off would change their contents when a delay is
switched on, so they stay as they are.

The power changes freed area, which went first to spare cells (`Spare cells`_). The routed base revision then
fills 43.37%, below the floorplan check's 43.5% (see `Floorplan`_), and the miss stands in signoff/pending.

Clock tree
----------

``clk`` and ``cmd_clk`` enter at the notch's west edge. Each pin drives one ``sg13g2_buf_16`` placed against it
(``clkbuf_pin_clk``, ``clkbuf_pin_cmd_clk``), so the pin's net is about 20 um of wire to one buffer input, which the
lumped pin load of the timing views stands for. From the pin buffer a trunk runs to one driver per sink region, and
the tree builder balances each region's sinks below its driver. The builder never sees the pin nets or the trunk.
``flow/clock_trunk.tcl`` finds every macro, gate, sink and SRAM clock pin by query, so the same script serves both
revisions, a netlist with more clock gates and the ten SRAMs of the derivative (`Layout of the derivative`_).

The pictures show the distribution over the routed base revision of release 1.4 (signoff-9) and over the routed
layout of ``hoopoe_cm5`` of run signoff-10 (DEF ``35907b1c``), as ``make clock-picture`` and ``make
DESIGN=hoopoe_cm5 clock-picture`` draw them. Only the trunk's nets and the nets that cross the SRAM stack are drawn.
Rings mark the pin buffers and trunk cells (yellow), the region drivers (red), the SRAM taps (magenta) and the clock
gates (cyan).

.. image:: images/clock_tree.png
   :alt: clock distribution of release 1.4 over the routed base revision: trunk, region drivers, SRAM taps and gates

.. image:: images/clock_tree_hoopoe_cm5.png
   :alt: clock distribution of hoopoe_cm5 over its routed layout: trunk, region drivers of both stacked pairs' gaps,
         SRAM taps and gates

Regions
~~~~~~~

The SRAM stack of row N and the pair parts the south channel from the north-west gap. North-south wires pass it only
west of row N, at the 9.6 um gaps of row N, or in the strip between the pair and the notch, so the regions are drawn
along it. A sink belongs to the region of its place, except that the registers which capture an SRAM's read data
join the SRAM's region, so that an SRAM and its 64 read registers always hang on one driver.

===================  =============================================================  ==============================
region               sinks                                                          reached from the pin buffer
===================  =============================================================  ==============================
west                 west of row N, and above row N west of the pair                west end of the north-west gap
south channel, west  south of row N's top, east of its west end, west of the split  through the split's gap
south channel, east  the same, east of the split                                    through the split's gap
north-west gap       above row N, east of the pair's west edge                      straight
configuration path   every ``cmd_clk`` sink                                         west end of the north-west gap
===================  =============================================================  ==============================

The south channel is split at the middle of the gap of row N that parts its ``clk`` sinks most evenly, never through
a macro. In both revisions that is the gap from 1,429.12 to 1,438.56 um, at x = 1,433.84 um. Column 0's two SRAMs lie
west of it, and the four of columns 1 and 2 east of it. The split at the middle of the centre SRAM would part that
SRAM's read registers. Each region driver (``clkbuf_region_*``, a ``sg13g2_buf_16``) stands at the centroid of the
registers of its region, gated ones included.

Trunk
~~~~~

Beside the pin buffer a split buffer (``clkbuf_split_*``) drives one leg for each way. The channel's leg runs down
the strip by the notch, along the 9 um channel and through the split's gap to a point two rows below it. The west
leg runs along the north-west gap to its west end, and the third goes straight to the north-west gap's driver. At
the end of a leg a turn buffer (``clkbuf_trunk_*``) for each region drives the short net to the region's driver and
SRAM taps, or the leg on to it. Every region driver thus has the same three buffers ahead of it. The trunk's nets
are routed on Metal4 and Metal5, over the SRAMs' blockage, with the rule ``clock_trunk``, which doubles the kit's
width and spacing everywhere but at their pins (`Trunk rule`_). The legs are 480 to 1,190 um long. The sign-off's
extraction gives them 0.11 fF/um and up to 0.9 kOhm, of which the cuts of 20 Ohm at each change of layer are most. A
``sg13g2_buf_16`` keeps the slew at the end of each leg to 0.04 to 0.16 ns at the slow corner, against the 0.30 ns
allowed inside the trees, and the trunk to 0.45 to 0.52 ns of the insertion delay.

A clock gate whose registers lie on both sides of the stack reaches those on its far side by a leg of its own, from
a buffer below the split's gap (``clkbuf_cross_*``) to one at the north-west gap's corner by the strip
(``clkbuf_far_*``), on the trunk's rule and layers. A tree net across the stack is planned by the builder as a
straight wire and routed round the pair, at up to 1.4 times its span, and its leaves come late. In both revisions
the crossbar window gate of ``eta_slot[3]`` has such registers, and in the base revision the mask-write gate too.

Trunk rule
~~~~~~~~~~

The rule ``clock_trunk`` sets twice the technology LEF's minimum width and spacing on every routing layer. The
trunk's 20 nets carry it in both revisions: the net from each pin buffer to its split buffers, the four legs, the
five nets from a turn buffer to its region's driver, the eight SRAM taps and the stack crossing.

==================  ========  ==========
layer               width um  spacing um
==================  ========  ==========
Metal1              0.32      0.36
Metal2 to Metal5    0.40      0.42
==================  ========  ==========

The router holds the rule along the trunk's wires but not where they enter a pin. The rule names no via, so each
pin is reached by a stack of the kit's single-cut vias, from Metal1 at a cell or Metal2 at an SRAM up to Metal4 or
Metal5, and the router draws up to 2.1 um of wire beside the pin at the layer's own width of 0.20 um. These shapes
keep the technology LEF's spacing alone, which the sign-off checks, and come as close as 0.20 um to the cell's own
obstructions on Metal1 and 0.215 um to other nets on Metal3. A shape counts as at a pin when it lies within the box
of a pin of its net grown by 4 um on every side. Every other shape of a trunk net, the metal of its vias included,
must be at least as wide as the rule and at least the rule's spacing from every shape of another net, special
wiring, pin or obstruction on its layer. ``make check-trunk-rule`` measures both on each routed revision, lists
every shortfall at a pin and fails on any other (runs/trunk-rule-1.rst). ``make check-trunk-rule-negative`` shows
it failing on copies of the base revision with the longest trunk wire narrowed to 0.20 um and with a wire of
another net 0.32 um beside it.

Trees and balance
~~~~~~~~~~~~~~~~~

Below every region driver and clock gate the tree builder clusters the sinks by eight at most within 200 um, because
the kit's fanout limit of 8 binds clock nets too, and builds from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. Each clock gate is first moved to the centroid of its registers. The builder balances each
region on its own and leaves sibling branches up to 0.2 ns apart, and branches behind gates up to 0.15 ns off the
rest of their region, so the flow evens the clock out by delay measured at the slow corner
(``flow/clock_balance.tcl``):

1. From the leaves up, a branch that ends 30 ps or more before its latest sibling takes the slowest buffer size that
   keeps it no later than that sibling and its loads' slew within 0.16 ns. Where the slew stops it short, a
   balancing buffer (``clkbuf_balance_*``) goes in ahead of the branch.
2. A region whose latest register is 30 ps or more early against the latest of its clock gets a slower turn buffer,
   and then balancing buffers ahead of its driver. The branch behind each gate is brought up in the same way.
3. Both steps aim the latest register of each branch at the latest of its clock, so a branch whose registers
   spread widely keeps its earliest ones early. From each region driver down, a branch whose earliest register lies
   more than 0.15 ns before the latest of its clock is then delayed at its root as far as its own latest register
   allows: by a slower size, then by a balancing buffer ahead of it. A branch without that room is searched below in
   the same way, so the delay goes in at the highest node that holds only early registers. Branches are found by
   their measured arrival, not by name (runs/clock-tree-4.rst).
4. All steps run on placement estimates after the tree, and again in the ECO stage on the extracted routes, with the
   kit's cut resistances. There the first two steps change buffer sizes alone, and the third may add a balancing
   buffer at a branch's root, whose two short nets the stage's incremental route joins. A size may overshoot the
   latest arrival by 10 ps at most.

The platform's estimate values take a cut as 2 Ohm where the kit and the sign-off take 20 Ohm, so a trunk balanced
on the estimate alone left the short leg to the north-west gap 0.07 ns early at sign-off. The sign-off's extraction
also reads the trunk's wide wires with 1.3 to 1.5 times the resistance that the flow's extraction gives them, and
takes the capacitance at 1.12 times nominal at the slow corner. The flow's extraction is nominal, and put the
registers about 0.05 ns earlier than the sign-off on release 1.3's layouts. The ECO stage's balance therefore reads a
copy of the extracted parasitics with the capacitance scaled by 1.12, which agrees with the sign-off within 5 ps on
the mean, and the repairs that follow read the extraction itself.

SRAM clocks
~~~~~~~~~~~

Each SRAM's ``A_CLK`` is driven by a tap of its own (``clkbuf_tap_*``, a ``sg13g2_buf_8``) beside its region's
driver, on the driver's input net, so the SRAM clock passes one stage where its read registers pass the driver, the
levels of the tree and any gate or balancing buffer. A tap drives 240 to 970 um of wire, up to 88 fF, into one pin.
The SRAM read path and the hold of the SRAM inputs need the SRAM clock early. Its rising arrival at ``A_CLK`` must
come at least 0.10 ns before the earliest arrival at the 64 registers that its ``A_DOUT`` pins reach, at the slow
and at the fast corner, with the sign-off's parasitics for that corner and without the constraints' derates. The
taps give 0.92 to 1.20 ns at the slow corner and 0.38 to 0.49 ns at the fast one, since every cell is about 2.2
times faster there. The SRAM inputs pay the same lead in setup, where their paths from the registers keep over 1.3
ns. ``make clock-report`` applies the rule to both routed revisions and fails otherwise. ``make
clock-report-negative`` shows it failing on copies of the base revision with the first SRAM's clock pin taken off
its net, put behind four delay cells, and moved to a tree net that reaches it 0.050 ns before its read registers.
The same check bounds the ``clk`` spread by 0.20 ns at the slow corner, and the negative run fails it on a copy
with the first ``clk`` register by name put behind two delay cells.

Clock gates are ``sg13g2_slgcp_1`` cells behind a wrapper, with the test enable from ``scan_en`` or ``test_mode``,
so that every register is clocked in scan shift. There are 81. On ``clk`` they serve the registers of each beat, the
layer delay and frame registers of the pivot and confirm strips, the window registers of every slot and crossbar, the
configuration registers, the mask-write word and the FIFO read word. Every other group of eight or more registers
that load together has a gate in place of its load multiplexers: the three stages of each cluster finder, the slot
registers of each allocator, the offsets of each crossbar, the SRAM address of each slot, the four steps of the
declustering, the three stages of the sorter, the crossing number and the output words. Registers with an
asynchronous reset keep it behind their gate. The read registers of each SRAM have a gate opened by a register of the
read strobe that the macro sampled. On ``cmd_clk`` the gates serve the four FIFO entries and the packet assembler.

The gate of an SRAM's read registers delays their clock, which adds to the setup margin of the SRAM read. It must
stand at the centroid of those 64 registers, because the SRAM clock pin must still arrive before the earliest of them
(below) and a gate far from its registers leaves most of the gated branch on the free clock.

Figures
~~~~~~~

The figures come from ``make clock-report`` on the layouts of release 1.4 (signoff-9, runs/release-1.4.rst), with the
sign-off's parasitics. The spread is the latest register arrival minus the earliest, and the margin is the earliest
read register's arrival minus the SRAM's. Release 1.3 left a free branch about 0.15 ns early in each revision, in
the west region (base) and the channel's east region (reduced), and missed the bound with 0.255 and 0.328 ns. The
third step of the balance lifts such branches (runs/clock-tree-4.rst).

==========================================  ==============  ==============  ==============  ==============
figure, ns                                  base slow       base fast       reduced slow    reduced fast
==========================================  ==============  ==============  ==============  ==============
``clk`` insertion delay, min                1.626           0.681           1.734           0.715
``clk`` insertion delay, mean               1.717           0.760           1.827           0.800
``clk`` insertion delay, max                1.782           0.790           1.891           0.838
``clk`` spread                              0.155           0.109           0.158           0.123
``cmd_clk`` insertion delay, mean           1.176           0.527           1.132           0.507
``cmd_clk`` spread                          0.079           0.038           0.018           0.025
SRAM ``A_CLK`` arrivals                     0.560 to 0.756  0.247 to 0.360  0.562 to 0.725  0.248 to 0.356
least SRAM margin on its read registers     0.916           0.379           1.056           0.435
worst slew at a register or SRAM clock pin  0.150           0.071           0.169           0.085
worst slew inside the trees                 0.181           0.103           0.221           0.102
==========================================  ==============  ==============  ==============  ==============

The spread is bounded by 0.20 ns for ``clk`` and 0.10 ns for ``cmd_clk`` at the slow corner, and the slew inside the
trees by 0.30 ns there. Levels count the cells from the clock port to the deepest register, clock gates and the pin
buffer included. The SRAM clock pins lie 4 levels deep. The counts include the trunk, taps and balancing buffers.

==========  ===========  =======  ======  =====  =====  =====  =====  ======
revision    clock        buffers  buf_16  buf_8  buf_4  buf_2  buf_1  levels
==========  ===========  =======  ======  =====  =====  =====  =====  ======
base        ``clk``      1,166    92      281    755    27     11     11
base        ``cmd_clk``  89       25      63     1      0      0      8
reduced     ``clk``      1,275    94      229    909    16     27     13
reduced     ``cmd_clk``  83       73      9      1      0      0      8
==========  ===========  =======  ======  =====  =====  =====  =====  ======

No clock net may be routed round the SRAM stack. ``make clock-report`` fails on a clock net whose route is more than
250 um longer than the rectilinear spanning tree of its pins. A route through a passage beside the net adds under 200
um here, where a way round the pair or the end of row N adds over 1 mm. In signoff-9 the largest excess is 59 um
(base), on the trunk's channel leg, and 157 um (reduced), on a tree net of 692 um span in the channel.

Scan
----

Scan is full and mux-D. Eight chains are stitched by location after global placement, seven on ``clk`` and one on
``cmd_clk``, so no chain mixes clocks. No chain ends on a synchronizer's first stage.

Spare cells
-----------

Spare cells let a late logic change be made in metal alone. ``flow/spares.tcl`` adds them in groups after the
timing-driven global placement, before detailed placement, so they are in the placed netlist that the equivalence
check reads, and the repair steps, the clock tree and the router see them. The RTL and the synthesized netlist have
none. A spare is named ``spare_<group>_<kind>_<n>``, and its tie cells ``spare_<group>_tielo_<n>`` and
``spare_<group>_tiehi_<n>``.

Every group holds the gates of the table, and the logic groups and the configuration path's group hold scan flops
as well. The gates are the commonest of the synthesized netlist (4,838 ``a22oi_1``, 2,630 ``inv_1``, 2,520
``o21ai_1``, 1,955 ``nand2_1``, 1,769 ``nor2_1`` and 643 ``a21oi_1``), with a 2-to-1 mux and inverters and buffers
of two strengths.

============  =====================  ==============
kind          cell                   in each group
============  =====================  ==============
``a22oi``     ``sg13g2_a22oi_1``     1
``o21ai``     ``sg13g2_o21ai_1``     1
``nand2``     ``sg13g2_nand2_1``     2
``nor2``      ``sg13g2_nor2_1``      1
``a21oi``     ``sg13g2_a21oi_1``     1
``mux2``      ``sg13g2_mux2_1``      1
``inv1``      ``sg13g2_inv_1``       1
``inv4``      ``sg13g2_inv_4``       1
``buf2``      ``sg13g2_buf_2``       1
``buf4``      ``sg13g2_buf_4``       1
``flop``      ``sg13g2_sdfrbpq_1``   1 on ``clk`` in each logic group, 2 on ``cmd_clk`` and 1 on ``clk`` in the
                                     configuration path's group
============  =====================  ==============

The groups are placed from the global placement:

- one in each 500 um square of the core, counted from the die's origin, that holds at least 5% of the placed cell
  area, at the cell nearest the area-weighted centre of the square's cells;
- one beside each SRAM's read side, two rows out from its pin edge at the middle of its ``A_DOUT`` pins;
- one at the cell nearest the centre of the output formatter (``u_output``), and one at that of the configuration
  path (``u_config``), which holds most of the ``cmd_clk`` registers.

Each group's cells are set in rows of 40 um from its point, stacked away from the SRAM where there is one, and
detailed placement then legalizes them. Every input is tied low through an ``sg13g2_tielo``, and each flop's
``RESET_B`` high through an ``sg13g2_tiehi``, with at most eight inputs on a tie cell because of the kit's fanout
limit. Outputs are left open. The gates and the tie cells are marked dont-touch, so that the repair steps neither
remove nor resize them. The flops are not, because the tree builder stops on a clock sink that may not be touched.
They have no timing path, since their data input is constant and their output open, so repair leaves them alone.

Release 1.3 carries about 1% of its cells as spares, 297 in the base revision (0.92%) and 313 in the reduced one
(0.98%), with 15 gates a group (4,293 and 4,549 um2 with their ties). Release 1.1 had 11 gates a group, about 0.6%,
because at about 1% (354 spares with 24 flops, 5,802 um2, run spares-1) the reduced revision was predicted at
48.03%. The power changes of release 1.3 freed more area than the larger groups take, which is where freed area goes
first (review P1). Each flop adds to the clock tree and its hold repair besides its own area, so flops stand only
in the logic groups and the configuration path's group. Utilization counts the spares in both revisions. The floorplan
check fails a routed base revision outside 43.5 to 44.0%, while the reduced revision's 48% is judged on its own
layout and predicted from the base (``checks/floorplan.tcl``). The counts and positions of each revision are given in :doc:`integration`.

A spare flop's ``CLK`` is already a sink of the ``clk`` or ``cmd_clk`` tree, on the leaf net that the tree builder
chose for it, so a change that needs a register of that clock only rewires ``D`` and ``Q`` and keeps the clock.
A register on the other clock, or one that must stop with a clock gate, needs the flop's ``CLK`` wire cut and
joined to a leaf net of the other tree, or to the gate's ``GCLK`` net, near the flop. That leaf buffer then has one
more sink, which must stay within the fanout limit of 8, and the change adds wire to that leaf. The change must
therefore be timed again at both corners, with hold at the SRAM inputs and the crossing bounds checked in
particular. A gated register can also keep its free clock and hold its value through a spare ``mux2`` that feeds
its own output back while the enable is low. A spare flop is on no scan chain, so a register made from one is not scanned unless the change also
stitches its ``SCD`` and ``SCE`` into a chain.

Timing budgets
--------------

The SRAM read binds. Its clock-to-output at the slow corner is 6.42 to 6.73 ns by load and slew in the kit's Liberty.
With a 5% derate (0.33 ns), 250 ps of uncertainty and about 0.1 ns of setup at the capture register, about 0.9 ns
remain for the wire, so the read data is registered at the macro pins with no logic in between.

The SRAM's hold requirement is large. At the slow corner ``A_ADDR`` needs 0.85 to 1.38 ns and ``A_DIN`` 1.05 to
1.22 ns by slew, and about 0.42 ns at the fast corner. Hold repair runs with a margin of 0.1 ns at the tree stage.
In the built layouts most of the delay comes from the wire itself, since the address registers stand up to 1.1 mm
from their SRAM and the mask-data bus runs 100 to 330 um to the western SRAMs. The delay cells are placed by repair
rather than next to the macro: on the worst mask-data paths one or two hold buffers stand within 20 um of the SRAM
pin and others near the launching register, and the worst address paths have only a repair buffer 16 to 58 um from
the pin.

======================  ================  ==============================================
interface               budget outside    inside the block, slow corner
======================  ================  ==============================================
hit bus, marker, reset  3.3 ns input      4.77 ns to the pin register (8.32 - 3.3 - 0.25)
command stream          10 ns input       14.7 ns to the pin register on ``cmd_clk``
trigger word            3.7 ns output     4.37 ns from the clock edge to the pin
readout record          4.5 ns output     3.57 ns from the clock edge to the pin
======================  ================  ==============================================

Every input is driven by ``sg13g2_buf_4``. Outputs carry 10 fF, and the readout record 20 fF. In ``shift`` every port
has 16 ns outside the block.

Layout of the derivative
------------------------

``hoopoe_cm5`` is laid out by the flow and scripts of ``hoopoe_cm`` in one outline of its own, with ten SRAMs and
without a reduced revision. Every make target takes it with ``DESIGN=hoopoe_cm5`` and builds it in ``build/cm5``.
Its constraints and budgets are those of ``hoopoe_cm`` (`Timing budgets`_), with the instance names under
``u_core``. The runs behind this section are recorded in runs/floorplan-5.rst and runs/clock-tree-5.rst.

Outline
~~~~~~~

The outline follows the rules of `Floorplan`_: an L of aspect 1.6:1 without its north-east quarter, the core 9.60 um
inside the die in x and 7.56 um in y, H a whole number of two rows and W a whole number of two sites. ``make
DESIGN=hoopoe_cm5 layout-outline`` sizes it from the synthesized netlist of commit 6e43aa6, which has 29,051 cells,
6,807 of them registers and 91 clock gates, with 535,195 um2 of standard cells, and scan adds 98,805 um2. The growth
from the scanned netlist to the routed layout is the 13.9% that release 1.4's base revision measured with its spare
cells, so 722,126 um2 of cells are planned beside 1,501,024 um2 of SRAM. ``hoopoe_cm`` keeps release 1.1's growth of
12% and its own outline. The derivative aims at 43.75%, the middle of its band, since it has no reduced outline
that needs room below 48%.

==================================  ===========================================================
item                                value
==================================  ===========================================================
die                                 3,316.80 by 2,079.00 um (H/W 0.6268)
notch                               1,658.40 by 1,039.50 um, its corner at (1,658.40, 1,039.50)
L-shaped core                       5,081,944 um2
utilization over the L, planned     43.75%
die over cells and macros, planned  3.102
==================================  ===========================================================

The locked outline goal holds the die's bounding rectangle at 3.08 to 3.125 times the area of the standard cells and
SRAMs. The die is 1.357 times the L core, so the goal admits 44.1% to 43.4% over the L. The floorplan check holds the
utilization over the L to 43.5 to 44.0% at both ends, on the placed layout (``make DESIGN=hoopoe_cm5
check-floorplan``) and on the routed one (``check-layout-base``). Its negative runs, ``check-floorplan-negative`` and
``check-layout-negative``, must fail the band on the same layouts in an outline 82.56 um wider, which holds them at
about 43.0%.

There is no reduced revision. Its south edge would move by whole steps of 30.24 um across a core 3,297.60 um wide.
Four steps (120.96 um) remove 0.399 mm2, 7.85% of the L core, which is short of 8%, and five (151.20 um) remove
0.499 mm2, or 9.8%. A layout at 43.6% over the L would then fill 48.3% of the reduced core before any re-buffering,
and at the planned 43.75% it would fill 48.5%, above the 48% that a reduced outline is held to.

SRAMs and placement
~~~~~~~~~~~~~~~~~~~

.. image:: images/layout_routed_hoopoe_cm5.png
   :alt: routed layout of hoopoe_cm5 (signoff-10, DEF 35907b1c): rows S and N of three SRAMs, and two stacked pairs
         in the north-west leg against the notch

Rows S and N hold three SRAMs each, aligned to the east edge at the x positions and orientations of ``hoopoe_cm``,
with the 9.44 um gaps that the row cut leaves. The other four stand in the north-west leg as two stacked pairs
against the notch's west edge, each with an MX SRAM below an R0 one, so that both pin edges face the gap between
them. A gap holds the eta and the phi slot of one number. Slots 3 take the lower pair, nearer the south channel, and
slots 4, which fill only in crossings of five clusters, the upper one. ``flow/macros.tcl`` takes each site from its
table by the slot in the instance name. It keeps 1.8 um of p-well between the two pairs, which the kit's rule NW.b1
asks for between n-wells of different nets, because each SRAM's n-well reaches its edge. On adjacent rows the pairs
stood 1.44 um apart and broke the rule.

==============================  =================================================================
item                            place, um
==============================  =================================================================
row S (``phi_slot[0..2]``, MX)  y 7.56, x 934.56, 1,728.48 and 2,522.40
row N (``eta_slot[0..2]``, R0)  y 839.16 to 1,030.50, the same x
row N's gap nearest the notch   x 1,719.04 to 1,728.48, under the notch
passage above row N             y 1,030.50 to 1,039.50 (9.00)
stack of both pairs             x 864.00 to 1,648.48, 70.56 west of row N's west end
lower pair                      ``phi_slot[3]`` MX at y 1,039.50, ``eta_slot[3]`` R0 at 1,360.80,
                                gap 1,230.84 to 1,360.80 (129.96)
upper pair                      ``phi_slot[4]`` MX at y 1,557.36, ``eta_slot[4]`` R0 at 1,878.66,
                                gap 1,748.70 to 1,878.66 (129.96)
between the pairs               y 1,552.14 to 1,557.36 (5.22)
strip beside the notch          x 1,648.48 to 1,658.40 (9.92), without rows
==============================  =================================================================

The SRAMs block Metal1 to Metal4. A net between the south channel and a pair's gap crosses row N at one of its gaps
or west of it, and reaches the gap either by the passage above row N and the strip beside the notch or along the
stack's west side. Row N's gap nearest the notch lies under the notch, 60.64 um east of its west edge, and the stack's
west edge lies 70.56 um west of row N's west end. The logic is placed by timing at a density of 0.4, as in
``hoopoe_cm``, with three measures that were added after the first global routes (runs/floorplan-5.rst):

- Each pair's two slots form a placement region of their own during global placement, and the 128 window registers
  of those slots are held in the west 150 um of the pair's gap. The windows come from the crossbars in the south
  channel, and the stack's west side has the tracks to reach a gap's west end, which the strip beside the notch has
  not.
- A soft blockage keeps cells out of a corridor from 130 um west of the stack to row N's west end, and from 100 um
  below row N up to the lower pair's gap. Routes between the channel and the gaps turn round row N's west end there.
- The 6,757 gates that feed only the cluster finders' registers, found by query from their loads, are padded by a
  site on either side, since the finders' ranking cone had packed into a few gcells, which the first global route
  overflowed by one or two horizontal tracks.

Global routing may use Metal5 over the SRAMs, as in the base revision of ``hoopoe_cm``. The table gives the tracks
that global routing takes across each passage after the repairs of the global-route stage, against the tracks it
may use there (``make DESIGN=hoopoe_cm5 strip-table``), for release 1.4's base revision, the first floorplan F1 and
F5, which differs from the final floorplan in the upper pair alone. The strip, passage and gap are the cuts of
`Floorplan`_. The flank cuts row N's middle over the 150 um west of its west end, and the upper strip and the cut
west of the stack cross the middle of the two SRAMs that stand back to back, beside the notch and over the 150 um
west of the stack.

=================  ======  =================  ==========  ==========
cut                layer   ``hoopoe_cm`` 1.4  F1          F5
=================  ======  =================  ==========  ==========
strip              Metal2  10 of 12           11 of 12    9 of 12
strip              Metal4  12 of 17           15 of 17    10 of 17
passage            Metal3  2 of 14            9 of 14     7 of 14
passage            Metal5  10 of 17           11 of 17    9 of 17
gap                Metal2  7 of 11            10 of 11    8 of 11
gap                Metal4  9 of 16            12 of 16    7 of 16
flank              Metal4  222 of 265         199 of 265  159 of 265
upper strip        Metal4  none               14 of 17    13 of 17
west of the stack  Metal4  none               121 of 265  109 of 265
=================  ======  =================  ==========  ==========

Pins
~~~~

The pins keep the edges and the order of ``hoopoe_cm``, at positions of the derivative's own outline. The notch
pins stand level with the lower pair's gap, and the hit bus has no reduced edge to stay above. The positions of
every pin are given in :doc:`integration`.

===========================================  ===============================================================
ports                                        edge, um
===========================================  ===============================================================
``hit_data``, ``hit_mark``                   west, y 177.66 to 1,901.34
``clk``, ``cmd_clk``, ``rst_n``, ``cmd_*``,  notch's west edge, y 1,257.90 to 1,333.50, level with the lower
``trig_*``                                   pair's gap
``rdo_*``                                    south, x 139.20 to 815.04, west of row S
``scan_*``, ``test_mode``                    north, x 278.88 to 605.28, west of the stack
===========================================  ===============================================================

Clock regions
~~~~~~~~~~~~~

The clock distribution is that of `Clock tree`_: a buffer at each clock pin, a trunk on Metal4 and Metal5 with the
rule ``clock_trunk``, one driver for each sink region, SRAM clocks tapped beside their region's driver, and the
balance of release 1.4, which reads the sign-off's slow-corner capacitance in the ECO stage. ``flow/clock_trunk.tcl``
finds the SRAM groups by query: rows as SRAMs that share their south edge, stacked pairs as the SRAMs above row N
taken two by two from the south, and then the gaps of row N, the south channel and the passage above row N. Each
pair's gap is a region of its own with its own driver.

===================  ==============================  ==========  ==============================================
region               sinks                           SRAM taps   reached from the pin buffer
===================  ==============================  ==========  ==============================================
west                 west of row N and of the stack  none        along the lower pair's gap to its west end
south channel, west  the channel west of the split   slot 0      down the strip, along the passage above row N,
                                                                 through the split's gap
south channel, east  the channel east of the split   slots 1, 2  the same leg
``north_west_1``     the lower pair's gap            slot 3      straight, in the lower pair's gap
``north_west_2``     the upper pair's gap            slot 4      up the strip into the upper pair's gap
configuration path   every ``cmd_clk`` sink          none        the west leg of ``cmd_clk``
===================  ==============================  ==========  ==============================================

The channel is split at the gap of row N from 1,719.04 to 1,728.48 um, which parts its ``clk`` sinks most evenly.
That gap lies under the notch, so the trunk's channel leg runs from its split buffer down the strip between the
lower pair and the notch, east along the passage above row N and down the split's gap to the turn buffers two rows
below it. The notch pins stand level with the lower pair's gap, so the pin buffers, the split buffers and that
gap's driver stand in the gap. A clock gate whose registers lie in two of the regions that the SRAMs enclose (the
channel and the pairs' gaps) reaches the far ones by a leg of the trunk's kind between the two regions' corners.

Repair at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off extracts the slow corner with 1.12 times the capacitance of the kit's rules, while the flow's estimates
and extraction take the nominal values. The derivative's repair stages (placement, clock tree, global route and
ECO) and its stage reports take the factor of 1.12 at the slow corner, so that its setup repair sees the loads that
the sign-off times. Its hold repairs, which the fast corner binds, take the nominal values. In release 1.4 the
reduced revision of ``hoopoe_cm`` ended at +1.269 ns of setup on single-strength gates that drive 250 um nets, which
its repairs on nominal capacitance had left in place.

``hoopoe_cm`` keeps its repairs of release 1.4 on the nominal values, so that both of its revisions are laid out
exactly as in release 1.4 (DEFs ``3780c071`` and ``420ac24d``) and every figure of their sign-off stands. The
factor would change both layouts and call for a new sign-off of each, while the +1.269 ns of the reduced revision
already meets the floor of +0.9 ns.

Power grid
~~~~~~~~~~

The grid is drawn by ``flow/pdn.tcl``, as for ``hoopoe_cm`` (`Power`_). Its vertical TopMetal1 straps, 32 of VDD and
33 of VSS at a pitch of 100.8 um for each net, are the supply pins, and the notch has no grid. The static IR drop is
held to 2% of the supply on each rail, the whole allowance of a block of one level.

Results
~~~~~~~

The figures of ``hoopoe_cm5`` come from run signoff-10, ``make signoff`` with ``--record`` from a clean checkout
with an empty build folder, on the routed layout whose DEF has the sha256 ``35907b1c``, and from the project's
own checks of that layout (runs/release-1.5.rst). The sign-off run gave SIGNOFF PASS. The synthesized count is
the sign-off's, and the latency is measured by the bench and held at 18 cycles by the configuration's
goals. ``hoopoe_cm``'s figures are those of release 1.4 (signoff-9). Clock figures are taken with the sign-off's
parasitics by ``make DESIGN=hoopoe_cm5 clock-report``, and the timing views are compared by ``make DESIGN=hoopoe_cm5
check-handoff``, the worst slack of each port group first and the worst single port second.

=================================  =================  ======================================  ======================
figure                             target             ``hoopoe_cm5``                          ``hoopoe_cm`` base 1.4
=================================  =================  ======================================  ======================
setup, slow corner                 at least +0.9 ns   +1.457 ns                               +1.586 ns
hold, slow and fast corners        met                +0.068 ns                               +0.087 ns
latency, beat 0 to trigger word    at most 24 cycles  18 cycles                               18 cycles
workload power                     at most 26.6 mW    21.90 mW                                20.20 mW
clock power                        no target          6.78 mW                                 5.78 mW
standard cells, synthesized        at most 64,000     29,041                                  23,788
placed cells                       no target          38,498                                  31,826
spare cells                        about 1%           311 (0.81%, missed)                     297 (0.93%)
utilization over the L, routed     43.5 to 44.0%      43.79%                                  43.37% (missed)
die over cells and macros          3.08 to 3.125      3.099                                   3.134 (no target)
first global-route overflow        at most 8 tracks   6 tracks                                6 tracks
``clk`` spread, slow corner        at most 0.20 ns    0.177 ns                                0.155 ns
``cmd_clk`` spread, slow corner    at most 0.10 ns    0.052 ns                                0.079 ns
slew inside the trees, slow        at most 0.30 ns    0.181 ns                                0.181 ns
SRAM clock margin, slow, fast      at least 0.10 ns   1.044,                                  0.916, 0.379 ns
                                                      0.430 ns
clock nets round the SRAM stack    none               none                                    none
static IR drop, worst rail         at most 2%         0.101%                                  0.120%
grid current against the DC limit  within             0.222 of the limit                      0.178 of the limit
timing views against the netlist   within 10 ps       4.17,                                   4.83, 6.32 ps
                                                      9.03 ps
=================================  =================  ======================================  ======================

Release 1.2's ECO 1
-------------------

This note applies to release 1.2 only. Release 1.2 made the overflow report as ECO 1, in metal alone on the routed
revisions of release 1.1 (``base-eco1`` and ``reduced-eco1``), with eight of their spare cells: a scan flop and a
``mux2`` for the register, and an ``o21ai``, an ``inv1``, a ``nand2``, a ``nor2``, a ``mux2`` and an ``inv4`` for
bits 30 and 31. The flop was stitched into scan chain 1 behind the run register. Its patches, ECO stage and
sign-off configuration are kept at commit 9fa8440 (runs/eco1-1.rst). Release 1.3 synthesizes the report with the
rest of the RTL and uses no spare cell for it.
