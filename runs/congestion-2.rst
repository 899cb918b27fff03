congestion-2: the pair's slots held in their gap
================================================

Built from the netlist that synthesis now maps against the layout flow's views (runs/liberty-1.rst), the base
revision with the placement settings of release 1.0 overflowed little at its first global route (14 tracks), but
setup read -2.76 ns there and -1.50 ns after the global-route repair. These runs found the cause and changed the
placement. Each setting was placed, clock-tree built and globally routed on base from one floorplan, with placement
seeds 1, 2 and 3 (``LAYOUT_SEED``; seed 1 is the flow's own), as in runs/congestion-1.rst.

Cause
-----

Every failing path ran from a window register to the coincidence code of one of the pair's slots. At seed 1:

::

    Startpoint: phi_slot[3].u_slot.window_q[34]$_DFF_P_
    Endpoint: phi_slot[3].u_slot.u_coincidence.code[0]$_DFFE_PP0P_
         2    0.30    1.54    1.42    3.16 v phi_slot[3].u_slot.window_q[34]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
         1    0.27    4.72    3.75    7.43 v _22721_/Y (sg13g2_nand4_1)
         2    0.15    0.79    1.82    9.25 v _22737_/X (sg13g2_or4_1)
                                     -1.50   slack (VIOLATED)

The NAND stood at (1,393, 1,145) um, on the pin edge of the pair's lower SRAM, and the OR at (1,393, 733) um, in
the channel under row N. The 412 um between them cross row N, which blocks Metal1 to Metal4, so the route took the
gaps of row N and the strip by the notch, or went round the west end of row N, about 2 mm. ``make floorplan-units``
after placement repair showed why: both of the pair's crossbars stood in the channel's west half, and 47% of
``phi_slot[3].u_slot`` (5,899 of 12,663 um2) stood there with them. The placer counts wire length straight across
the SRAMs, so the coincidence logic settled between the window registers in the channel and the read registers at
the SRAM pins. The congestion map showed the same nets as a band along the pair's lower SRAM, besides the two
cluster finders and the turn at the west end of row N (x 500 to 640 um, y 700 to 950 um), where the first route's
overflow lay.

Fix
---

flow/pair_region.tcl makes a fence over the gap between the pair and puts into it the cells of the pair's two
slots (``eta_slot[3].u_slot`` and ``phi_slot[3].u_slot``, their registers by name and the logic whose outputs reach
only them): 492 cells, 20,837 um2. The fence holds during both global placements and is removed before
legalization, because while it stands it also keeps every other cell out of the gap. For the same reason the
timing-driven placement does no buffering of its own (``-keep_resize_below_overflow 0``): its buffers on the pair's
nets were pushed out of the gap, one read-data buffer 400 um away into the channel. Placement repair now adds the
buffers, so the report after global placement reads about -59 ns on unbuffered nets, which repair clears (+0.88 ns
after it on base). The crossbars stay free.

flow/place.tcl also keeps cells out of a strip 85 um wide along the west end of row N, from 50 um below row N up to
the lower SRAM of the pair, by a soft blockage, so that the routes turning there keep its tracks, and places at a
density of 0.4 instead of 0.5.

Runs
----

Overflow in tracks at the first global route, setup at the first global route and after its repair, hold after the
repair, and global-route wire length, for seeds 1, 2 and 3. Rows with fewer figures were run on fewer seeds, once
the first showed them worse.

===================================================  ==============  =====================  ====================  ===================  ================
setting                                              overflow        setup, first (ns)      setup, repaired (ns)  hold, repaired (ns)  wire (m)
===================================================  ==============  =====================  ====================  ===================  ================
release 1.0 (density 0.5)                            14, 19, 69      -2.756, -3.326, 0.146  -1.502, 0.897, 0.966  0.063, 0.089, 0.073  4.28, 4.27, 4.25
routability-driven, stock target                     as release 1.0
routability-driven, target 0.8                       21              -1.602                 0.364                 0.074                4.23
density 0.3                                          490             -2.903                 0.662                 0.068                5.04
slots and crossbars fenced in the gap, kept          1,273, 1,488    -5.224, -3.799         -1.635, -1.297        -0.001, -0.302       6.43, 6.24
the same, fence for the first placement only         562             -8.081                 0.970                 0.044                4.86
the same, fence for both, placer buffering off       497, 565        0.060, 0.970           1.231, 1.178          0.081, 0.076         4.85, 4.71
slots in the gap, crossbars in the leg west of it    71, 503, 144    0.721, 0.362, 0.795    0.817, 1.093, 1.054   0.079, 0.073, 0.069  4.33, 4.45, 4.49
the same at density 0.4                              89, 446         1.175, 0.000           1.175, 1.271          0.076, 0.040         4.47, 4.71
slots in the gap                                     12, 5, 9        -1.022, 1.233, 0.181   -0.146, 1.233, 1.170  0.068, 0.074, 0.086  4.09, 4.07, 4.15
the same, blockage at the turn                       9, 9, 11        1.189, 1.044, 1.031    1.189, 1.193, 0.163   0.083, 0.082, 0.071  4.13, 4.11, 4.07
slots in the gap, density 0.4                        13, 5, 18       1.094, -0.534, 0.967   1.094, 1.086, 1.163   0.074, 0.065, 0.054  4.29, 4.31, 4.32
slots in the gap, density 0.4, blockage at the turn  13, 10, 15      1.131, 1.104, 0.974    1.131, 1.264, 1.069   0.079, 0.089, 0.066  4.42, 4.47, 4.35
slots in the gap, density 0.4, blockage 195 um wide  13              0.960                  1.220                 0.077                4.37
the committed flow (blockage taken from row N)       16, 16, 12      -0.135, 1.091, 1.064   1.073, 1.175, 1.061   0.083, 0.079, 0.000  4.33, 4.36, 4.43
the committed flow with the spare cells              10, 12, 14      1.152, 1.088, 1.255    1.175, 1.088, 1.255   0.086, 0.071, 0.083  4.33, 4.38, 4.53
the committed flow, cluster finders padded           12, 94, 16      1.076, 0.594, 1.062    1.076, 1.163, 1.062   0.085, 0.081, 0.055  4.45, 4.64, 4.45
===================================================  ==============  =====================  ====================  ===================  ================

With the routability mode at its stock target, the placer already made room for wires unasked, and the placement of
seed 1 came out identical to the flow's, so that row was not routed. A lower routability target changed little.
Density 0.3 spread the logic into the north-west leg, whose traffic then took the strip by the notch and overflowed
there, since the strip offers two tracks per gcell edge against 21 in the open.

The first fence held the pair's slots and crossbars in the gap through every stage, with the placer's own buffering
on. It kept every buffer out of the gap and overflowed most. From the row "fence for both, placer buffering off" on,
the fences stand for the two global placements only and the placer does no buffering. Crossbars held in the gap drew
the 192 confirm bits of each projection through the strip. Crossbars held in the leg west of the gap kept the
windows short and gave good setup, but on two seeds in three the overflow moved to the strip (503 and 144 tracks),
where the notch pins' nets (``trig_data``, ``cmd_data``) and the clock trunk ran. With the slots alone in the gap,
the crossbars stay in the channel, the overflow stays near 10 tracks on every seed, and the windows reach the gap
round the west end of row N.

Density 0.5 with the slots in the gap gave the shortest wire, but one draw in three ended at 0.16 ns or below after
the repair, where a crossbar's window register had been drawn toward the gap, away from its multiplexer. At 0.4
every draw ended above 1.06 ns. The blockage at the turn emptied it (264 cells there at seed 1 without it, 18 with
it) but hardly changed the overflow, and a blockage 195 um wide did no better. The committed flow differs from its
trial row only in the blockage's edges, which it takes from row N (0.1 to 1.6 um off the trial's), and that was
enough to give seed 1 another placement. Padding the cluster finders by a site on each side (6,431 cells) helped one
seed and cost another 94 tracks, so it was not kept. With the spare cells in, the committed flow gave 10 to 14
tracks and 1.09 to 1.26 ns, but its cell area moved between draws: seed 3 came to 658,734 um2 (44.00%) after the
repair, 14,000 um2 more than seed 1, most of it from placement repair and the clock tree.

A last trial gave the router 50 rounds of congestion removal on the seed-3 placement of the committed flow's trial
row (``-congestion_iterations``). It stopped where the default had, at 15 tracks.

Routed revisions
----------------

Both revisions were built with the committed flow at the flow's own seed through detailed routing and the final
stage, once on its own and once more with the spare cells (spares-1) in place, which is the flow as it now stands.
Each build passed ``make check-layout-base check-layout-reduced check-kept-pins`` and both checks of ``signoff run
... --only slack,electrical`` on each revision. The second build also passed ``make check-floorplan``, ``make
spares-report``, ``make eq`` on its placed netlist and ``make ci-early``. The "before" columns are spares-3, the
same flow with the placement settings of release 1.0.

===============================  ============  ============  ============  ============
figure                           spares-3      congestion-2  spares-3      congestion-2
                                 base          base          reduced       reduced
===============================  ============  ============  ============  ============
overflow, first global route     17            10            635           11
setup, first global route        -             1.152 ns      -             1.082 ns
setup after its repair           -             1.175 ns      -             1.082 ns
global-route wire                -             4.33 m        -             4.56 m
detailed-route markers           0             0             0             0
final setup, hold (flow)         0.984, 0.082  1.172, 0.076  0.952, 0.087  1.076, 0.077
sign-off setup, hold             -             1.186, 0.045  -             1.106, 0.064
cell area                        647,427 um2   644,569 um2   652,250 um2   650,109 um2
utilization                      43.74%        43.67%        47.98%        47.93%
===============================  ============  ============  ============  ============

Without the spare cells the same flow ended at 1.063 and 1.174 ns (sign-off 1.074 and 1.185 ns, hold 0.058 and
0.011 ns) with 16 and 11 tracks at the first global route, against 184 and 186 tracks for base-10 and reduced-10 of
release 1.0. The spares move the placement, so the two builds are different draws.

doc/images/layout_placed.png shows the base revision with its spare cells after placement repair, and
doc/images/layout_congestion.png the congestion of a global route of it after the clock tree (the flow's picture
targets ``placed.png`` and ``congestion.png``). The pair's slots lie along the pin edge of its lower SRAM, and the
blockage shows as the empty strip beside the west end of row N.

.. image:: ../doc/images/layout_congestion.png
   :alt: congestion of the base revision of congestion-2 after the clock tree

What remains
------------

The target of no overflow at the first global route was not met. No setting went below 5 tracks on any seed, and the
committed flow leaves 10 to 16, all on edges with free tracks, most at the turn at the west end of row N (x 550 to
650 um, y 700 to 950 um) and a few at the cluster finders. The cells are gone from the turn, so what overflows there
is through traffic between the channel and the pair: the mask write data and addresses of both SRAMs, the pair's
windows and results, and framer nets. The blockage 195 um wide did not lower it. Detailed routing ends with no
marker on both revisions.

Setup after routing (1.172 and 1.076 ns in the flow, 1.186 and 1.106 ns at sign-off) meets the 0.9 ns aim on both
revisions, and hold is met at both corners. Built without the spares, the reduced revision held by only 11 ps at the
fast corner, on the input path ``hit_data[127]`` to ``u_framer.hit_q[127]``, so its hold margin moves by a few tens
of picoseconds between placements. With the spares, the reduced revision stands at 47.93%, 0.07 points under 48%.
That margin holds for the flow's own draw, since cell area moved by up to 14,000 um2 (0.36 points of the reduced
core) between draws.

Without the spares, seed 1 read -0.135 ns at the first global route, on a pair crossbar's window path
(``u_framer.confirm_hold[122]`` to ``eta_slot[3].u_crossbar.window[37]``), which the repair cleared. The crossbars
are free, so a crossbar register can still be drawn toward the gap and away from its multiplexer. The reduced
revision was built at seed 1 alone, and whole sign-off runs were not made here. ``make floorplan-units`` fails on
a layout with spare cells, which it finds in no unit, so the unit table of the specification was measured on the
build without them.
