Integration notes
=================

hoopoe-cm is delivered as a hard block with its GDS, LEF, Liberty views at the slow, typical and fast corners, the
routed netlist, SPEF and the SDC of each mode. This page lists what the chip level must provide and respect.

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

The power pins are the vertical TopMetal1 straps of VDD and VSS. The chip grid feeds them from TopMetal2 across the
block. The notch carries no grid and is free for the link transmitter and clock generator. The block's static IR drop
limit is 2% of the supply at its own pins. Any drop in the chip grid comes on top, so the chip's budget must allow for
it.

Reduced outline
---------------

Both outlines ship. The reduced revision moves the south edge north by 120.96 um. The pins on the west, north and notch
edges are identical in position and layer in both revisions, and the south pins keep their x positions and order.
