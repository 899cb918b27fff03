Integration notes
=================

hoopoe-cm is delivered as a hard block in two revisions, base and reduced. ``make handoff`` collects the files of each
revision in ``build/handoff/REVISION/``, and ``make check-handoff`` checks them from that folder and the kit alone. This
page lists what the files hold and what the chip level must provide and respect.

Hand-off files
--------------

==================================  ===============================================================================
file                                contents
==================================  ===============================================================================
``hoopoe_cm.gds``                   layout, with the kit's cells and SRAMs merged in
``hoopoe_cm.def``                   routed layout, with the pin placement
``hoopoe_cm.v``                     routed netlist, without supply pins
``hoopoe_cm.lef``                   abstract: the L outline, pins with their antenna figures, obstructions
``hoopoe_cm_CORNER.spef``           parasitics that the sign-off run timed, at ``slow``, ``typ`` and ``fast``
``hoopoe_cm_CORNER.lib``            timing view of mode ``func``, written from that corner's parasitics
``hoopoe_cm_MODE_CORNER.sdc``       constraints of mode ``func`` or ``shift`` at one corner, standing alone
``signoff_report.json``             report of that sign-off run: verdict, figures and the hashes of its inputs
==================================  ===============================================================================

The parasitics are the sign-off's own (its ``parasitics/`` folder), not the layout flow's extraction, which read
0.47 ns of setup apart from the sign-off's on run reduced-6. The sign-off extracts with the kit's rules and its own via
resistances, and makes the slow and fast corners by scaling capacitance by 1.12 and 0.88 in the ``*C_UNIT`` line of
each file, with resistance the same at every corner. A reader that ignores that unit times every corner with typical
capacitance. ``make handoff`` refuses a report whose verdict is FAIL, and a report of another DEF than the one it hands
off.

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

Every view is written in a session of its own, with that corner's cell views and parasitics, from the ``func``
constraints without their driving cells, which the chip's own drivers replace. A view holds no budgets, case analysis
or exceptions, so the chip must supply them:

- ``scan_en`` and ``test_mode`` have no arcs, because mode ``func`` holds them low. The chip must hold them low in
  functional timing too.
- ``cmd_rst_n`` keeps setup and hold arcs to ``cmd_clk``, because the timing model leaves out exceptions with ``-to``.
  It is asynchronous and enters a two-stage synchronizer, and the block's own constraints bound it by
  ``set_max_delay`` with ``set_false_path -hold``, which the chip should repeat.
- Mode ``shift`` has no view. It is timed from the netlist, the parasitics and ``hoopoe_cm_shift_CORNER.sdc``.

The sign-off and these files use the layout flow's copy of the kit's views (the ``ihp-sg13g2`` platform of
OpenROAD-flow-scripts), whose cell Liberty is revision 0.1.3. The kit's own ``libs.ref`` holds revision 0.1.4, whose
delay tables differ, so a chip that times the block with it will not reproduce the sign-off's slack.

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

The figures come from ``make clock-report`` on runs base-10 and reduced-10, with the sign-off's parasitics for each
corner and without derates. They are taken at the register clock pins, the SRAMs apart, and the spread is the latest
arrival minus the earliest. The largest insertion delay is 2.288 ns on ``clk`` (reduced-10, slow), and the largest
spread 0.548 ns (base-10, slow).

==========  ======  =====================  ===========  =====================  ===========
revision    corner  ``clk`` min, mean,     ``clk``      ``cmd_clk`` min,       ``cmd_clk``
                    max (ns)               spread (ns)  mean, max (ns)         spread (ns)
==========  ======  =====================  ===========  =====================  ===========
base-10     slow    1.687, 1.767, 2.235    0.548        1.296, 1.313, 1.382    0.086
base-10     fast    0.771, 0.809, 1.144    0.372        0.575, 0.590, 0.637    0.062
reduced-10  slow    2.021, 2.099, 2.288    0.267        1.354, 1.374, 1.449    0.095
reduced-10  fast    0.870, 0.920, 1.061    0.191        0.644, 0.655, 0.702    0.058
==========  ======  =====================  ===========  =====================  ===========

Beat alignment
--------------

The deserializer must mark beat 0 of every crossing with ``hit_mark``. The first marker after ``rst_n`` is released
locks the crossing phase, which only ``rst_n`` can move again. A deserializer that slips must therefore be followed by a
main reset.

Resets
------

``rst_n`` is sampled on ``clk`` at the pin and must meet its 3.3 ns input budget. ``cmd_rst_n`` may change at any time.
After a main reset the run-enable register is clear, and the configuration must be written again before triggers are
issued. SRAM contents survive both resets, but a main reset can stop a mask write after some of the slots, so it
sets the TABLES register, which marks every readout record until it is written with 0. The configuration software
writes again every mask word that was being written when the reset came, then writes TABLES with 0, then RUN. After
power-up it writes the whole tables first.

Configuration
-------------

The command stream has no back-pressure. The FIFO holds four commands, and commands wait while the crossing phase is
unlocked. Once it is locked, a register write takes at most two crossings and a mask write at most ``NUM_SLOTS + 5``,
and a sender paced to these never overflows the FIFO. Dropped packets are counted
in the readout record.

Power
-----

The supply pins are vertical TopMetal1 straps, 30 of VDD and 30 of VSS, 4 um wide at a pitch of 100.8 um for each net,
with VSS 50.4 um west of VDD. The pin tables at the end of this page give their x. Straps east of the notch's west
edge end at the notch, and those west of it run to the north edge. The notch carries no grid and is free for the link
transmitter and clock generator.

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

Checks of the hand-off
----------------------

``make check-handoff`` runs three checks on each revision's folder, in fresh sessions that read only that folder and
the kit:

- ``checks/abstract.tcl`` compares the abstract with the routed DEF: the size, origin and L-shaped overlap outline with
  its notch, every pin's name, direction, use, layer and shape, supply pins on TopMetal1 alone, obstructions covering
  Metal1 to Metal5 inside the outline (Metal3 stops 1 um short of the notch's west edge, for the wires to the notch
  pins), and nothing on TopMetal2.
- ``checks/handoff_link.tcl`` links a top that wires every signal pin of the abstract to a port of its own, once with
  each corner's view. Every pin must be in the view with the same direction and be connected, the top must have no
  unconstrained endpoint, and every pin that the top does not hold constant must take part in an arc of the view.
- ``checks/handoff_slack.tcl`` times the netlist with each corner's parasitics and stand-alone constraints, for every
  mode and corner of the sign-off report, and requires setup and hold slack within 10 ps of the report's, every net
  annotated, no unconstrained endpoint, and every path between the two clocks under a crossing bound with no hold
  check.

The check ran at the end of signoff-4 on the layouts base-10 and reduced-10, with the reports and parasitics of that
whole run. All three checks passed on both revisions, and each of the twelve slack figures of a revision came within
0.04 ps of the report's:

==========  ========================  ========================  ========================  ========================
revision    worst setup, sign-off     worst setup, hand-off     worst hold, sign-off      worst hold, hand-off
==========  ========================  ========================  ========================  ========================
base-10     0.9679 ns (func, slow)    0.9679 ns                 0.0685 ns (func, fast)    0.0685 ns
reduced-10  1.0283 ns (func, slow)    1.0283 ns                 0.0514 ns (func, fast)    0.0514 ns
==========  ========================  ========================  ========================  ========================

The hand-off check reads no GDS. DRC, LVS and the IR drop are judged by the whole sign-off run before it.

``make check-handoff-negative`` runs the checks on two faulty copies of the base folder and passes only when each
fails for its fault: with the write pointer's crossing bound left out of ``hoopoe_cm_func_slow.sdc``, the timing check
reports its paths unbounded and held to a hold check, and with ``hit_mark`` renamed in the abstract, the abstract and
link checks report the pin missing on either side.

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

Both revisions passed on the hand-off folders of release 1.0 (layouts base-10 and reduced-10), at four threads:

==========  ==============  =======  ===========  ====  ========
revision    pins reached    markers  wire length  vias  run time
==========  ==============  =======  ===========  ====  ========
base-10     354 of 354      0        50,906 um    104   13 s
reduced-10  354 of 354      0        50,905 um    100   15 s
==========  ==============  =======  ===========  ====  ========

The router reaches the west, north and south pins with a straight wire that ends on the pin at the block's edge, and
the notch pins with a Metal3 wire from the east across the strip that the abstract leaves free, then Metal2 to the
north edge. ``make check-pin-access-negative`` must fail twice on the base revision. With an obstruction on Metal3
that exceeds the shape of ``clk`` by 0.3 um on every side added to a copy of the abstract, the router stops because
it finds no access point for ``clk``, and the check names that pin. With the wire of ``hit_mark`` taken out of a copy
of the routed DEF, the check counts 353 of 354 pins and names ``hit_mark``.

The top holds nothing but these nets, so the check shows that every pin can be reached from outside the block on
clean wires, not that it can still be reached beside the chip's own wiring. A cell or wire of the chip against the
notch's west side would block the notch pins, as said above.

Pins
----

Signals enter and leave on Metal2 (north and south edges) and Metal3 (west edge and the notch's west side), 0.72 um
deep from the die edge, except the notch pins, which stand 0.21 um inside the notch's west edge. The tables below are
generated from the routed DEF by ``handoff/pin_table.tcl`` (``make handoff-pin-tables RUN=N``).

.. include:: pins_base.rst

.. include:: pins_reduced.rst
