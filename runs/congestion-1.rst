congestion-1: global-route overflow and the read-side region
==============================================================

base-8 and reduced-8 went to detailed routing with 659 and 989 tracks of overflow at global routing. The router
cleaned them, but left no margin for a late change. These runs looked for the cause on the base revision, and tried
the read-side region that regions-1 left untried. Each setting was placed and routed globally from the same
scanned netlist, most of them with three placement seeds, since a single draw told little.

Where the overflow was
----------------------

Almost all of it was vertical, on Metal2 and Metal4, in the passages that join the north-west leg to the south
channel: the 9.9 um strip between the pair and the notch, the 9.6 um gaps of row N, and the west passage at row N's
west end (x 400 to 640 um). The nets in them were the pair's windows and read data (its crossbars stand in the
channel), the clock trunk and ``cmd_clk``, the framer's confirm bits and their repair buffers. The router reported
free tracks on every overflowed edge, so the overflow was against the global router's reserve for pin access, 0.65
of Metal2 and 0.5 of Metal3, which left about seven Metal2 tracks in a 9.6 um gap.

The two dark spots of the congestion map in the west are the two cluster finders (about 3,300 small cells each,
centred near (250, 440) and (200, 920) um). They were the tightest areas by the router's own measure (92% of what
detailed routing can fill in base-8) but held almost no overflow.

Runs
----

Overflow in tracks at the first global route, setup slack and wire length after global-route repair, for placement
seeds 1, 2 and 3. Seed 1 is the flow's own.

==================================================  ==================  ====================  ====================
setting                                             overflow            setup (ns)            wire (mm)
==================================================  ==================  ====================  ====================
base-8 flow                                         659, 800, 1,162     0.965, 0.880, 0.964   4.40, 4.28, 4.36
read side held beside each SRAM                     867, 1,043          0.960, 0.958          4.31, 4.33
read side, row N gaps and the strip 29 um wide      1,514, 347, 867     0.944, 0.925, 0.962   4.34, 4.40, 4.41
row N gaps and the strip 29 um wide                 1,029               0.876                 4.34
pair over column 0, row N's first gap 58 um         2,631               0.880                 4.29
read side, every crossbar in the west region        1,433               0.764                 4.83
reserve 0.4 on Metal2 and 0.3 on Metal3             86, 127, 112        0.965, 1.011, 1.020   4.28, 4.23, 4.31
the same with the read side beside each SRAM        86, 50, 68          1.028, 0.953, 0.886   4.24, 4.32, 4.35
the same with the pair 9.6 um further west          190, 819, 1,225     0.880, 0.872, -0.206  4.11, 4.05, 4.14
the same with a third of the rows at row N's end    252, 131, 85        0.669, 0.964, 0.941   4.35, 4.28, 4.37
==================================================  ==================  ====================  ====================

The read-side region held each slot's 64 read registers, its code register and the code register's fan-in (119
cells a slot) in a strip 30.24 um deep along the SRAM's pin edge. It was neither better nor worse than free
placement beyond the spread between seeds, in overflow, slack or wire length, because the timing-driven placer
already puts the read registers at the macro (the worst setup path of base-8 runs about 20 um from the SRAM pin). It
was not kept. Wider passages and crossbars held in the west region moved the pair's windows or the confirm bits
into other passages and did not lower the overflow. A global-routing region adjustment turned out to cut capacity on
top of the layer's reserve rather than replace it, so runs that tried to free the macro channels that way (not
listed) made them worse.

The reserve is now 0.4 on Metal2 and 0.3 on Metal3 (flow/route_settings.tcl). On three placements the overflow fell
from 659 to 1,162 tracks to 86 to 127, and setup at global routing rose by up to 0.13 ns because fewer nets detour.
Detailed routing took 79 s at the old reserve.

What remains
------------

Both revisions were built again with the new reserve from the base-8 placement (runs base-10 and reduced-10).

==========================  ============  ============  ==============  ==============
figure                      base-8        base-10       reduced-8       reduced-10
==========================  ============  ============  ==============  ==============
overflow (tracks)           659           184           989             186
setup after repair          0.965 ns      0.959 ns      1.021 ns        1.022 ns
detailed-route markers      0             0             0               0
final setup, hold           0.962, 0.071  0.970, 0.071  1.023, 0.078    1.023, 0.081
==========================  ============  ============  ==============  ==============

About 185 tracks remain on each revision, all vertical. Some 60% lie in the 9.9 um strip between the pair and the
notch, which is the only passage on the east side for the clock trunk, ``cmd_clk`` and the pair's windows, and the
rest at the west end of row N, where the framer's confirm bits and the slots' windows turn round the macro. Every
overflowed edge keeps free tracks, and detailed routing ends with no marker. No setting tried here removed them
without moving the overflow to another passage, so the remainder is left with this record.
