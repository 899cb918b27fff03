Integration notes
=================

hoopoe-cm is delivered as a hard block in two revisions, base and reduced. ``make handoff`` collects the files of
each revision in ``build/handoff/REVISION/``, and ``make check-handoff`` checks them from that folder and the kit
alone. This page lists what the files hold and what the chip level must provide and respect. The derivative
``hoopoe_cm5``, at five slots in an outline of its own, is delivered as a separate block, and `Derivative
hoopoe_cm5`_ gives what differs for it.

Hand-off files
--------------

==================================  ===============================================================================
file                                contents
==================================  ===============================================================================
``hoopoe_cm.gds``                   layout, with the kit's cells and SRAMs merged in
``hoopoe_cm.def``                   routed layout, with the pin placement
``hoopoe_cm.v``                     netlist that the sign-off run timed and compared by LVS, without supply pins
``hoopoe_cm.lef``                   abstract: the L outline, pins with their antenna figures, obstructions
``hoopoe_cm_CORNER.spef``           parasitics that the sign-off run timed, at ``slow``, ``typ`` and ``fast``
``hoopoe_cm_MODE_CORNER.lib``       timing view of mode ``func`` or ``shift`` at one corner, from its parasitics
``hoopoe_cm_MODE_CORNER.sdc``       constraints of mode ``func`` or ``shift`` at one corner, standing alone
``signoff_report.json``             report of that sign-off run: verdict, figures and the hashes of its inputs
==================================  ===============================================================================

The parasitics are the sign-off's own (its ``parasitics/`` folder), not the layout flow's extraction, which read
0.47 ns of setup apart from the sign-off's on run reduced-6. The sign-off extracts with the kit's rules and its own via
resistances, and makes the slow and fast corners by scaling capacitance by 1.12 and 0.88 in the ``*C_UNIT`` line of
each file, with resistance the same at every corner. A reader that ignores that unit times every corner with typical
capacitance. ``make handoff`` refuses a report whose verdict is FAIL, and a report of another DEF than the one it hands
off.

The netlist is the one that the sign-off run writes from the routed DEF (its ``layout/final.v``) and then times and
compares with the GDS by LVS, taken from the same run as the report and the parasitics. The layout flow writes its own
netlist of the same DEF, on which the scan-shift and reset simulations run. The hand-off check compares the two and
finds them equal but for the layout's fill cells, which have no signal pins and are left out of the sign-off's.

Timing views and constraints
----------------------------

The block's constraints count each port budget from the mean clock arrival at its registers, which the sign-off's
helper measures in the timing session. ``handoff/standalone_sdc.tcl`` writes them back with that arrival as a number,
taken on the routed layout with the handed-off parasitics at the register nearest the mean. An input delay becomes the
budget plus that register's clock arrival, late for ``-max`` and early for ``-min``, and an output delay the budget
minus it. The arrival differs between corners, so each mode has one file per corner. The files keep the clocks,
uncertainty, derates, case analysis, drivers, loads and every crossing bound with its reason, and their first lines
name the files they were generated from. The sign-off also times recovery, removal and clock-gating checks, which are
settings of the timer rather than of the SDC, and the check below turns them on too.

Every view is written in a session of its own, with that corner's cell views and parasitics, from the constraints of
its mode without their driving cells, which the chip's own drivers replace. A view holds no budgets, case analysis or
exceptions, so the chip must supply them. Its delays leave out the block's 5% derate, and the chip's own derates apply
to them as to any cell. The chip times functional operation with the views of mode ``func`` and scan shift with
those of mode ``shift``:

=============================================  =====================================  =====================================
pins                                           ``hoopoe_cm_func_CORNER.lib``          ``hoopoe_cm_shift_CORNER.lib``
=============================================  =====================================  =====================================
``hit_data``, ``hit_mark``, ``rst_n``          setup and hold to ``clk``              setup and hold to ``clk``
``cmd_valid``, ``cmd_data``                    setup and hold to ``cmd_clk``          setup and hold to ``cmd_clk``
``trig_valid``, ``trig_data``                  delay from ``clk``                     delay from ``clk``
``rdo_valid``, ``rdo_data``                    delay from ``clk``                     delay from ``clk``
``scan_in[6:0]``, ``scan_out[6:0]``            setup and hold to ``clk``, delay from  setup and hold to ``clk``, delay from
                                               ``clk``                                ``clk``
``scan_in[7]``, ``scan_out[7]``                setup and hold to ``cmd_clk``, delay   setup and hold to ``cmd_clk``, delay
                                               from ``cmd_clk``                       from ``cmd_clk``
``scan_en``, ``test_mode``                     none, held low                         setup and hold to ``clk`` and
                                                                                      ``cmd_clk``
``cmd_rst_n``                                  none                                   none
``clk``, ``cmd_clk``                           minimum period and pulse width         minimum period and pulse width
=============================================  =====================================  =====================================

A view gives each clock pin as one capacitance and times its arcs from a ramp at the pin. In the reduced revision
``clk`` runs about 325 um to its root buffer ``clkbuf_0_clk``, through 0.031 pF and 302 ohm at the slow corner
(22 um, 0.0012 pF and 46 ohm in the base revision). A ramp sent down that wire reaches the buffer slower than the
edge of a real driver does, so the reduced revision's views time every port as if ``clk`` arrived about 8 ps later
than the netlist has it.
``make handoff-port-path-REVISION PORT=NAME`` sets the path to one port in the view writer's session beside the
netlist's timing, pin by pin (runs/views-1.rst).

Mode ``shift`` holds ``scan_en`` and ``test_mode`` high in the block's own timing. Its views leave both free, because
the chip switches ``scan_en`` between shift and capture and drives ``test_mode`` for the whole test, and both need
arcs there. Their arcs end at the scan enables, the clock gates' test enables and the resets that ``test_mode``
holds released. A view carries none of the block's crossing bounds, so the path from ``scan_en`` into the command-domain
synchronizer of the main reset is held to the plain setup check of its flop in the view.

``cmd_rst_n`` has no arcs in either view. It is asynchronous and enters only the first stage of its two-stage
synchronizer, and the block bounds that path by ``set_max_delay`` of 8 ns with ``set_false_path -hold``. The sign-off
meets the bound with 6.80 ns to spare at the slow corner on base-10. A Liberty arc cannot carry a bound that ignores the
clock, so the view gives none, and the chip needs neither a constraint nor a waiver on the pin.

Synthesis, the layout, the sign-off and these files all use the layout flow's copy of the kit's views (the
``ihp-sg13g2`` platform of OpenROAD-flow-scripts), whose cell Liberty is revision 0.1.3. The kit's own ``libs.ref``
holds revision 0.1.4, whose delay tables differ, so a chip that times the block with it will not reproduce the
sign-off's slack.

Clocks
------

``clk`` comes from the chip clock generator at 120.24 MHz, three times the crossing rate, and ``cmd_clk`` from the link
receiver at 40.08 MHz. The two are asynchronous to each other, and the block needs no phase relation between them.
Both enter on the notch's west edge.

The chip's clock tree ends at the ``clk`` and ``cmd_clk`` pins. From there the block's own trees reach every register
and SRAM, so the chip must neither buffer nor balance anything behind the pins. It must allow for the block's
insertion delay and spread below when it balances its own registers against the block's. The port budgets in the
block's constraints count from the mean arrival at its registers, which is the arrival at the pin plus the mean
insertion delay.

The figures come from ``make clock-report`` on the layouts of release 1.4 (signoff-9), with the sign-off's
parasitics for each corner and without derates. They are taken at the register clock pins, the SRAMs apart, and the
spread is the latest arrival minus the earliest. The largest insertion delay is 1.891 ns on ``clk`` (reduced, slow),
against 1.876 ns in release 1.3, and the largest spread 0.158 ns (reduced, slow). Each clock pin drives one
``sg13g2_buf_16`` placed against it, which drives the block's trunk, so the pin sees one buffer input and about 20 um
of wire in both revisions.

==========  ======  =====================  ===========  =====================  ===========
revision    corner  ``clk`` min, mean,     ``clk``      ``cmd_clk`` min,       ``cmd_clk``
                    max (ns)               spread (ns)  mean, max (ns)         spread (ns)
==========  ======  =====================  ===========  =====================  ===========
base        slow    1.626, 1.717, 1.782    0.155        1.162, 1.176, 1.241    0.079
base        fast    0.681, 0.760, 0.790    0.109        0.519, 0.527, 0.557    0.038
reduced     slow    1.734, 1.827, 1.891    0.158        1.122, 1.132, 1.141    0.018
reduced     fast    0.715, 0.800, 0.838    0.123        0.489, 0.507, 0.514    0.025
==========  ======  =====================  ===========  =====================  ===========

Release 1.4 changes these figures and the timing views against release 1.3, while the pins, the outline and the
constraints stay as they were. The mean ``clk`` insertion delay is 0.055 ns (base) and 0.051 ns (reduced) later at
the slow corner, and the spread is under 0.16 ns in both. A chip that balanced its registers against release 1.3
must take the new means above and read the new views and parasitics.

Beat alignment
--------------

The deserializer must mark beat 0 of every crossing with ``hit_mark``. The first marker after ``rst_n`` is released
locks the crossing phase, which only ``rst_n`` can move again. A deserializer that slips must therefore be followed by a
main reset.

Resets
------

``rst_n`` is sampled on ``clk`` at the pin and must meet its 3.3 ns input budget. ``cmd_rst_n`` may change at any
time. After a main reset the run-enable register is clear, and the configuration must be written again before triggers
are issued. SRAM contents survive both resets, but a main reset can stop a mask write after some of the slots, so it
sets the TABLES register, which marks every readout record until it is written with 0. The configuration software
writes again every mask word whose write may not have completed when the reset came, whether it was being written or
still waited in the FIFO, then writes TABLES with 0, then RUN. After power-up it writes the whole tables first.

Configuration
-------------

The command stream has no back-pressure. The FIFO holds four commands, and commands wait while the crossing phase is
unlocked. Once it is locked, a register write takes at most two crossings and a mask write at most ``NUM_SLOTS + 5``,
and a sender paced to these never overflows the FIFO. Dropped packets are counted
in the readout record.

Overflow report
---------------

Release 1.3 has the overflow report (RUN bit 1, :doc:`interface`) in the RTL. It is synthesized, scanned and laid out
with the rest of the block, and no spare cell is used for it. Its outputs are those of release 1.2 at the same cycle.
Release 1.2 delivered the block as ``base-eco1`` and ``reduced-eco1``, the routed layouts of release 1.1 with the
report made in metal alone from eight spare cells. Those revisions, their spare tables and their longer scan chain 1
belong to release 1.2 (commit 9fa8440).

Power
-----

The supply pins are vertical TopMetal1 straps, 30 of VDD and 30 of VSS, 4 um wide at a pitch of 100.8 um for each net,
with VSS 50.4 um west of VDD. The pin tables at the end of this page give their x. Straps east of the notch's west
edge end at the notch, and those west of it run to the north edge. The notch carries no grid and is free for the link
transmitter and clock generator.

The block draws 20.20 mW (base) and 20.58 mW (reduced) on the workload at 8.3167 ns, typical corner (signoff-9,
the sign-off's ``power_mw``), where release 1.3 drew 20.04 and 20.47 mW (signoff-8). The chip's power budget and grid may
take the higher figure, and the static drop of the block's own grid is 0.120% on both revisions at that power.
The worst drop lies on VSS under the split buffers of the ``clk`` trunk by the notch's west edge, three
``sg13g2_buf_16`` on one rail fed from its west end (runs/ir-1.rst). No segment or via of the grid carries more than
0.194 of the technology LEF's DC current density (signoff-9, ``make grid-current``, runs/grid-current-1.rst).

==========  ==========  ==========  ========================================
revision    VDD drop    VSS drop    largest current against DC limit
==========  ==========  ==========  ========================================
base        0.766 mV    1.441 mV    0.178 (Metal1 rail, VSS)
reduced     0.604 mV    1.439 mV    0.194 (Metal1 at cell pins, VDD)
==========  ==========  ==========  ========================================

TopMetal2 belongs to the chip. Its grid must cross every strap of both nets with straps of its own, joined to them by
TopVia2, since the block has no other supply connection. The sign-off's drop figure takes each TopMetal1 strap as held
at the supply over its whole length, and the block's limit of 2% of the supply applies at its own pins. Any drop in
the chip grid up to those crossings comes on top, so the chip's budget must allow for it.

At the block's edges and inside it
----------------------------------

- Metal fill. The GDS holds filler cells but no metal fill, and the kit's density rules were not checked on the block.
  The chip must fill Metal1 to TopMetal1 over the block with the block's GDS merged, and check density over the whole
  chip.
- Antennas. The block has no antenna diodes at its inputs. Each input pin of the abstract gives the gate area that it
  drives (``ANTENNAGATEAREA``) and each output its diffusion area (``ANTENNADIFFAREA``). The chip's antenna check and
  repair must use them, and protect every net it drives into the block outside the block.
- Outline and notch. Apart from metal fill, nothing of the chip may lie inside the L (the ``OVERLAP`` outline of the
  abstract) except on TopMetal2. The notch pins are reached on Metal3 from the east, across the 0.21 um between them
  and the notch edge, so the link transmitter and clock generator must leave the notch's west side free of their own
  Metal3 between y = 1292.76 and 1544.76 um, where those pins stand.

Reduced outline
---------------

Both outlines ship. The reduced revision moves the south edge north by 120.96 um. The pins on the west, north and notch
edges are identical in position and layer in both revisions, and the south pins keep their x positions and order.
Positions in the DEF and the pin tables are in the block's own coordinates, in which the reduced die starts at
y = 120.96 um. The abstract's origin is the die's lower left corner, so a chip that swaps the base abstract for the
reduced one must place it 120.96 um further north to keep the kept pins where they were.

Spare cells
-----------

Both revisions carry spare gates and scan flops for changes in metal alone (kinds and placement rule in
:doc:`specification`). They are in the routed netlist, the DEF and the GDS like any other cell, with their inputs on
tie cells and their outputs open, so a chip-level check of unloaded outputs will list them. Their names match
``spare_*``. The flops are sinks of the block's own ``clk`` and ``cmd_clk`` trees and stand on no scan chain.

``make spares-report`` lists the spares of each routed revision with their cell, group, clock and position in
``build/checks/spares/REVISION.txt``, and fails if any spare has a connected output, an input that is not tied, or a
flop whose clock reaches neither clock port, or if the spares are not 0.90 to 1.10% of the placed cells. A spare that a change in metal takes into use must keep its name, so
that a frozen check counts no cell added or removed, and the report must then leave out the spares that the change
lists as used, as release 1.2's did. ``make spares-report-negative`` shows the check failing on three copies of
the routed base revision, one with a spare driving an input of the logic, one with a spare input left open and one
without the SRAM groups' spares.

Each group holds 15 gates (an ``a22oi``, two ``o21ai``, two ``nand2``, two ``nor2``, an ``a21oi``, two ``mux2``, two
``inv_1``, an ``inv_4``, a ``buf_2`` and a ``buf_4``) and, in the logic and configuration groups, a flop. The logic
groups follow each revision's own placement, so the layouts of release 1.4 have 297 spares (12 of them flops) in 19
groups in the base revision and 313 (13 flops) in 20 groups in the reduced one, with 97 and 103 tie cells, about 0.9%
and 1.0% of the cells. The tables below are generated from the lists of those layouts (``make spares-tables
RUN=signoff-9``).

.. include:: spares_base.rst

.. include:: spares_reduced.rst

Checks of the hand-off
----------------------

``make check-handoff`` runs four checks on each revision's folder, in fresh sessions that read only that folder and
the kit, and the layout's own netlist for the second:

- ``checks/abstract.tcl`` compares the abstract with the routed DEF: the size, origin and L-shaped overlap outline with
  its notch, every pin's name, direction, use, layer and shape, supply pins on TopMetal1 alone, obstructions covering
  Metal1 to Metal5 inside the outline (Metal3 stops 1 um short of the notch's west edge, for the wires to the notch
  pins), and nothing on TopMetal2.
- ``checks/handoff_netlist.tcl`` compares the handed-off netlist with the layout's own: every port declaration, every
  instance with its master and the net on each of its pins, by name. Cells whose master has supply pins alone (the
  fill cells) are left out of both, as the sign-off leaves them out of its netlist.
- ``checks/handoff_link.tcl`` links a top that wires every signal pin of the abstract to a port of its own, once with
  each mode's view at each corner. Every pin must be in the view with the same direction and be connected. The top
  then takes the stand-alone constraints of that mode and corner, without the twelve lines of crossing bounds, which
  name the block's registers. It must have no unconstrained endpoint, every pin that the mode does not hold constant
  must take part in an arc of the view, and ``cmd_rst_n`` must take part in none. The script writes the worst setup
  and hold slack of the paths from each input and to each output through the view.
- ``checks/handoff_slack.tcl`` times the netlist with each corner's parasitics and stand-alone constraints, for every
  mode and corner of the sign-off report, and requires setup and hold slack within 10 ps of the report's, every net
  annotated, no unconstrained endpoint, and every path between the two clocks under a crossing bound with no hold
  check. It then compares that mode and corner through the views, as below.

A view holds only the arcs at the block's pins, so its timing cannot give the block's own worst slack, which lies
between registers. The views are compared on the timing at the pins instead. For every input and output, the worst
setup and hold slack of its paths is taken through the view under the top and from the netlist with the sign-off's
parasitics, whose overall slack matches the report as above. Both sides count every path group, recovery, removal and
clock-gating checks included. The check then requires the following:

- Every port with a path on one side has one on the other, and ``cmd_rst_n`` has none through the view. Its bound is
  judged by the netlist's timing alone.
- The worst setup and the worst hold slack of the inputs, and of the outputs, are within 10 ps of the netlist's.
- The worst output setup and hold slack are within 10 ps of the report's own ``output_setup`` and ``output_hold``
  items. The report gives no input slack of its own, so inputs are compared with the netlist alone.
- The worst setup and hold slack of every single port through the view is within 10 ps of the netlist's. The setup
  of ``scan_in[4]`` of release 1.4's reduced revision reads 10.88 ps apart at the slow corner, on the safe side,
  because the view gives the chip's driver the port's 576 um input net as a lumped load. That row stands in
  signoff/pending, and the layout is kept as it is (runs/views-2.rst).

In mode ``shift``, ``scan_en`` and ``test_mode`` are timed free and without the crossing bounds on both sides, as their
views are written.

The check ran on the layouts of release 1.1 in signoff-6, the record run (runs/release-1.1.rst). The abstract,
netlist and link checks passed on both revisions, and each of the twelve slack figures of a revision came within
0.04 ps of the report's:

==========  ========================  ========================  ========================  ========================
revision    worst setup, sign-off     worst setup, hand-off     worst hold, sign-off      worst hold, hand-off
==========  ========================  ========================  ========================  ========================
base        1.0902 ns (func, slow)    1.0902 ns                 0.0267 ns (func, fast)    0.0267 ns
reduced     1.1397 ns (func, slow)    1.1397 ns                 0.0648 ns (func, fast)    0.0648 ns
==========  ========================  ========================  ========================  ========================

Through the views, the largest differences over the three corners of each mode were:

==========  =====  ============================  ============================  ============================
revision    mode   worst input and output        worst output slacks against   single ports against the
                   slacks against the netlist    the sign-off                  netlist
==========  =====  ============================  ============================  ============================
base        func   5.0 ps                        1.9 ps                        5.0 ps
base        shift  1.8 ps                        1.9 ps                        5.0 ps
reduced     func   13.1 ps                       13.0 ps                       13.1 ps
reduced     shift  13.1 ps                       13.3 ps                       13.1 ps
==========  =====  ============================  ============================  ============================

The base revision passes. The reduced revision fails at the slow corner, where the worst output setup slack reads
2.3934 ns through the view against 2.4065 ns from the netlist and 2.4064 ns in the sign-off, so ``make
check-handoff`` fails on it. Its views time every port as if the clock arrived 6 to 13 ps later than the sign-off's
timer has it, which points at the clock tree's delay in the view writer: the reduced revision's insertion delay is
2.17 ns, against 1.75 ns in the base revision. A chip timed with the reduced revision's slow view sees its outputs up
to 13 ps later than the block's own timing, which is on the safe side for setup and the unsafe side for hold by the
same amount at its inputs (6 ps). Views from the open tools' own writers read further apart at the inputs: up to 180 ps
from OpenROAD's on a layout of release 1.0, and 200 ps from OpenSTA's on the reduced revision of release 1.1.

Before each clock pin got its own buffer, the tree's root buffer stood 950 um from the ``clk`` pin, whose view gave
it 0.11 pF as a lumped pin load, and the base revision's views read up to 28 ps apart (signoff-5).

The hand-off check reads no GDS. DRC, LVS and the IR drop are judged by the whole sign-off run before it.

``make check-handoff-negative`` runs the checks on three faulty copies of the base folder, each timed at mode
``func`` and the slow corner alone, and passes only when each fails for its fault:

- With the write pointer's crossing bound left out of ``hoopoe_cm_func_slow.sdc``, the timing check reports its paths
  unbounded and held to a hold check.
- With ``hit_mark`` renamed in the abstract, the abstract and link checks report the pin missing on either side, and
  the views are not timed. Exactly these six failure lines must appear.
- With the setup arc of ``hit_mark`` left out of ``hoopoe_cm_func_slow.lib`` by ``checks/handoff_faults.tcl``, the
  comparison of the views reports that ``hit_mark`` has a setup path in the netlist and none through the view, and
  nothing else fails.

It also runs the netlist comparison on a copy of the netlist in which one NAND gate is made a NOR gate and one pin of
another is moved to a different net, and requires both differences, and only these, to be reported.

Pin access
----------

``make check-pin-access`` routes a small top around each revision's abstract, from its hand-off folder and the kit's
technology LEF alone. The top's die is the block's bounding box with 50.4 um on every side, a whole number of tracks
in both directions, and the block is placed fixed at (50.4, 50.4) um in orientation N with the obstructions of its
abstract. Every signal pin of the block gets a net to a pin of the top on the same side, at the same position along
the edge and on the same layer (Metal3 on the west, Metal2 on the north and south). The 54 notch pins go to the north
edge, which is the nearest boundary to them, on Metal2 pins 4.8 um apart east of the notch's west edge, the highest
notch pin first so that no two wires need to cross. The supply pins ``VDD`` and ``VSS`` on TopMetal1 are not routed
here, since the chip joins them from its own TopMetal2 grid.

OpenROAD's global and detailed routers route the top on Metal1 to Metal5, with the block's tracks. The script
``checks/pin_access.py`` then reads the routed DEF. It passes when every signal pin of the abstract is on a net whose
wires touch the block pin's shape and reach the top's pin as one connected wire, when no wire lies inside an
obstruction of the abstract except on the pin it reaches, and when the detailed router's marker report
(``-output_drc``) is empty. Antennas are not checked here, because the top's pins stand for drivers of the chip, and
the chip's own antenna repair must protect every net it drives into the block.

Both revisions passed on the hand-off folders of release 1.1 in signoff-6, at four threads:

==========  ==============  =======  ====
revision    pins reached    markers  vias
==========  ==============  =======  ====
base        354 of 354      0        104
reduced     354 of 354      0        100
==========  ==============  =======  ====

The router reaches the west, north and south pins with a straight wire that ends on the pin at the block's edge, and
the notch pins with a Metal3 wire from the east across the strip that the abstract leaves free, then Metal2 to the
north edge. ``make check-pin-access-negative`` must fail twice on the base revision. With an obstruction on Metal3
that exceeds the shape of ``clk`` by 0.3 um on every side added to a copy of the abstract, the router stops because
it finds no access point for ``clk``, and the check names that pin. With the wire of ``hit_mark`` taken out of a copy
of the routed DEF, the check counts 353 of 354 pins and names ``hit_mark``.

The top holds nothing but these nets, so the check shows that every pin can be reached from outside the block on
clean wires, not that it can still be reached beside the chip's own wiring. A cell or wire of the chip against the
notch's west side would block the notch pins, as said above.

Derivative hoopoe_cm5
---------------------

``hoopoe_cm5`` is delivered as a hard block of its own, in one outline and without a reduced revision. It holds
``hoopoe_cm`` at five slots per projection, with ten SRAMs, and keeps its ports, clocks, modes, constraints and port
budgets, so this page holds for it except where this section says otherwise. Its netlist, GDS top cell, abstract and
timing views carry the name ``hoopoe_cm5``, and the instances of its netlist lie under ``u_core``. Its layout is
described in :doc:`specification`. The figures below come from run signoff-10, on the routed layout whose DEF has
the sha256 ``35907b1c``.

Hand-off files and views
~~~~~~~~~~~~~~~~~~~~~~~~

``make DESIGN=hoopoe_cm5 handoff`` writes the derivative's files to ``build/cm5/handoff/base/``, and ``make
DESIGN=hoopoe_cm5 check-handoff`` runs the checks and the pin-access test of this page on that folder. ``make
signoff`` writes and checks them after those of ``hoopoe_cm``. The files are those of `Hand-off files`_, named after
the derivative:

==============================  ===================================================================================
file                            contents
==============================  ===================================================================================
``hoopoe_cm5.gds``              layout, with the kit's cells and SRAMs merged in
``hoopoe_cm5.def``              routed layout, with the pin placement
``hoopoe_cm5.v``                netlist that the sign-off run timed and compared by LVS, without supply pins
``hoopoe_cm5.lef``              abstract: the L outline, pins with their antenna figures, obstructions
``hoopoe_cm5_CORNER.spef``      parasitics that the sign-off run timed, at ``slow``, ``typ`` and ``fast``
``hoopoe_cm5_MODE_CORNER.lib``  timing view of mode ``func`` or ``shift`` at one corner
``hoopoe_cm5_MODE_CORNER.sdc``  constraints of mode ``func`` or ``shift`` at one corner, standing alone
``signoff_report.json``         report of the run of ``signoff/hoopoe_cm5.toml``: verdict, figures and input hashes
==============================  ===================================================================================

The timing views have the arcs of `Timing views and constraints`_ in both modes. The crossing bounds of the
stand-alone constraints name the block's registers under ``u_core``. The hand-off check holds the worst slack of each
port group, and of every single port, through the views within 10 ps of the netlist's timing with the same
parasitics. In signoff-10 the port groups came within 4.17 ps and the single ports within
9.03 ps.

Pin positions
~~~~~~~~~~~~~

The 354 signal pins have the names, directions and layers of ``hoopoe_cm`` and stand on the same edges in the same
order: the hit bus and crossing marker on the west edge, the trigger word, command stream, resets and clocks on the
notch's west edge, the readout record on the south edge, and scan and test on the north edge. Their positions follow
the derivative's own outline and are given in the table at the end of this page, so a chip cannot take one block
in place of the other without routing to new pin positions. The 54 notch pins stand between
y = 1,257.90 and 1,333.50 um, level with the lower stacked pair's gap, and the link transmitter and clock generator
must leave the notch's west side free of their own Metal3 there.

Supplies and power
~~~~~~~~~~~~~~~~~~

The grid is drawn by the same script as that of ``hoopoe_cm``. The supply pins are vertical TopMetal1 straps, 32 of
VDD from x = 84.0 to 3,208.8 um and 33 of VSS from x = 33.6 to 3,259.2 um, 4 um wide at a pitch of 100.8 um for each
net, and the pin table gives them too. Straps east of the notch's west edge end at the notch, those west of it run
to the north edge, and the notch carries no grid. The chip's TopMetal2 grid must cross every strap of both nets, as
for ``hoopoe_cm``.

The block draws 21.90 mW on the workload at 8.3167 ns, typical corner (the sign-off's ``power_mw``), of
which the clock tree takes 6.78 mW. The static drop of its own grid is at most 0.101% of
the supply at that power, against 2%, and ``make DESIGN=hoopoe_cm5 grid-current`` compares every segment and via of
the grid with the technology LEF's DC current density.

==============  ======================  ======================  ==============================================
design          VDD drop                VSS drop                largest current against DC limit
==============  ======================  ======================  ==============================================
``hoopoe_cm5``  1.22 mV                 0.647 mV                0.222 on VSS, Metal1 cell pins
==============  ======================  ======================  ==============================================

Insertion delay
~~~~~~~~~~~~~~~

Both clocks enter on the notch's west edge, and each pin drives one ``sg13g2_buf_16`` placed against it, as in
``hoopoe_cm``. The chip must allow for the block's insertion delay and spread below when it balances its own
registers against the block's. The figures come from ``make DESIGN=hoopoe_cm5 clock-report`` with the sign-off's
parasitics for each corner and without derates, at the register clock pins, the SRAMs apart.

======  ======================  =======================  ======================  ===========================
corner  ``clk`` min, mean,      ``clk``                  ``cmd_clk`` min,        ``cmd_clk``
        max (ns)                spread (ns)              mean, max (ns)          spread (ns)
======  ======================  =======================  ======================  ===========================
slow    1.747, 1.827, 1.924     0.177                    1.184, 1.196, 1.236     0.052
fast    0.739, 0.804, 0.855     0.116                    0.541, 0.548, 0.575     0.034
======  ======================  =======================  ======================  ===========================

Spare groups
~~~~~~~~~~~~

The derivative carries the spare groups of ``hoopoe_cm``, placed by the same rule from its own placement:
311 spares, 11 of them flops, in 20 groups, with 99 tie
cells, which is 0.81% of the placed cells. ``make DESIGN=hoopoe_cm5 spares-report`` lists them in
``build/cm5/checks/spares/base.txt`` and checks them as above. The table below is generated from the spare list of
the run that it names (``make DESIGN=hoopoe_cm5 spares-tables RUN=NAME``).

.. include:: spares_cm5.rst

What differs from hoopoe_cm
~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ================================  ============================
item                                  ``hoopoe_cm``                     ``hoopoe_cm5``
====================================  ================================  ============================
slots per projection, SRAMs           4, 8                              5, 10
revisions                             base and reduced                  one
die, um                               3,026.88 by 1,897.56              3,316.80 by 2,079.00
notch, um                             1,513.44 by 948.78                1,658.40 by 1,039.50
notch pins, y in um                   1,292.76 to 1,544.76              1,257.90 to 1,333.50
supply straps, VDD and VSS            30 and 30                         32 and 33
instance names                        at the top                        under ``u_core``
crossing field of the readout record  8 bits                            4 bits
executor crossings of a mask write    at most 9                         at most 10
hand-off folder                       ``build/handoff/REVISION/``       ``build/cm5/handoff/base/``
sign-off configuration                ``signoff/hoopoe_cm.toml``        ``signoff/hoopoe_cm5.toml``
workload power                        20.20 and 20.58 mW (release 1.4)  21.90 mW
====================================  ================================  ============================

The readout record's fields at five slots are given in :doc:`interface`. A chip that has used ``hoopoe_cm`` must
take the derivative's own abstract, views, parasitics, pin positions and clock figures. None of them is derived from
those of ``hoopoe_cm``.

Earlier releases
~~~~~~~~~~~~~~~~

The lock gained the derivative's limits after release 1.4. The sign-off of an earlier release from its own commit is
therefore judged with the locked files of its own release, and not with the present ones, which hold a level that
the release does not have. The layouts of those releases are unaffected.

Pins
----

Signals enter and leave on Metal2 (north and south edges) and Metal3 (west edge and the notch's west side), 0.72 um
deep from the die edge, except the notch pins, which stand 0.21 um inside the notch's west edge. This holds for
``hoopoe_cm5`` too. The tables below are generated from the routed DEF by ``handoff/pin_table.tcl`` (``make
handoff-pin-tables RUN=N``, and ``make DESIGN=hoopoe_cm5 handoff-pin-tables RUN=NAME`` for the derivative).

.. include:: pins_base.rst

.. include:: pins_reduced.rst

.. include:: pins_cm5.rst
