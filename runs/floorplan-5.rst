floorplan-5: the derivative's outline, ten SRAMs and first routes
==================================================================

The derivative ``hoopoe_cm5`` holds ``hoopoe_cm`` at ``NUM_SLOTS`` = 5 under a top of its own, with ten SRAMs and
one outline. This record gives its outline, the floorplan of the ten SRAMs, the pins and placement, the placed
timing of the cones that grow with the slots, and five floorplans compared at the first global route. Every run
used 4 threads and the flow's own seed. Stages 4 and later use the clock distribution of the clock branch, merged
at commit 8c4dc58.

Outline
-------

``make DESIGN=hoopoe_cm5 layout-outline`` (commit 6e43aa6) sizes the L from the derivative's synthesized netlist
(29,051 cells, 6,807 registers, 91 clock gates, 10 SRAMs) with the growth that release 1.4's base revision
measured from its scanned netlist to its routed layout, spare cells included: 632,030 um2 from 555,054 um2, or
13.9%. The utilization aimed at is 43.75%, the middle of the band of 43.5 to 44.0%. hoopoe_cm keeps release 1.1's
growth of 12% and its own outline::

    outline: cells 535195 um2, scan 98805 um2, planned cells 722126 um2, macros 1501024 um2
    outline: W 3316.80 um (exact 3316.50), H 2079.00 um (H/W 0.6268), L core 5081944 um2, planned utilization 43.75%
    outline: die 6895627 um2, die over cells and macros 3.1017

The core margins are hoopoe_cm's (9.60 um in x, 7.56 um in y), and the notch corner lies at (1,658.40, 1,039.50).
The planned die over cells and macros lies inside the locked goal of 3.08 to 3.125. There is no reduced outline.

Floorplan
---------

Rows S and N hold three SRAMs each, aligned east as in hoopoe_cm, with the gaps of 9.44 um that the row cut
leaves. The other four stand in the north-west leg as two stacked pairs against the notch's west edge, back to
back, each pair MX below R0 with its pin edges facing its own gap. ``flow/macros.tcl`` still takes each site from
a table keyed by the slot in the instance name. As in hoopoe_cm's pair, a gap holds one eta and one phi slot of
the same number, so slots 3 take the lower gap, nearer the south channel, and slots 4, which fill only in
crossings of five clusters, the upper one.

=====================================  =====================================================================
item                                   place, um
=====================================  =====================================================================
row S                                  y 7.56, x 934.56, 1,728.48 and 2,522.40 (``phi_slot[0..2]``, MX)
row N                                  y 839.16 to 1,030.50, same x (``eta_slot[0..2]``, R0)
row N's gap nearest the notch          x 1,719.04 to 1,728.48, 60.64 east of the notch's west edge
passage above row N                    y 1,030.50 to 1,039.50 (9.00)
stack                                  x 864.00 to 1,648.48, 70.56 west of row N's west end
lower pair (``phi_slot[3]`` MX,        SRAMs at y 1,039.50 and 1,360.80; gap 1,230.84 to 1,360.80 (129.96)
``eta_slot[3]`` R0)
upper pair (``phi_slot[4]`` MX,        SRAMs at y 1,553.58 and 1,878.66; gap 1,744.92 to 1,878.66 (133.74)
``eta_slot[4]`` R0)
strip beside the notch                 x 1,648.48 to 1,658.40 (9.92), no rows
=====================================  =====================================================================

The pins keep hoopoe_cm's edges and order: the hit bus on the west edge from y 177.66 to 1,901.34 (no reduced
edge to stay above), the notch pins on the notch's west edge from y 1,257.90 to 1,333.50, level with the lower gap,
the readout record on the south edge west of row S, and scan and test on the north edge west of the stack. Each
stacked pair's two slots are a placement region of their own during global placement (475 and 476 cells). The
spare cells are 311 in 20 groups (4,393 um2), 1.06% of the 29,443 placed cells. The floorplan kept (F5, below)
holds each pair's 128 window registers in a region of their own at the west end of its gap, and the other 347 and
348 cells in the gap.

The derivative's repairs take the sign-off's slow-corner capacitance, 1.12 times the kit's rules, and its hold
repairs the nominal values. The sign-off applies that factor in its own extraction at the slow corner. hoopoe_cm's
repairs are unchanged.

Placed timing of the cones
--------------------------

``make cone-timing`` times the worst setup path into each register group of the cluster finders, allocators,
declustering and sorter after placement repair (stage 3), at the slow corner in mode ``func``, with the scan
muxes, clock gates, 5% derates and 0.25 ns of uncertainty of the constraints, ideal clocks and estimates at the
sign-off's slow-corner capacitance. Four slots is release 1.4's base placement (``3_place.def`` 1aabddc9), five
slots the first floorplan F1 (commit 2748194) and the one kept, F5 (commit e1e13a1). Slacks are in ns, of data paths.
The paths from the pin register of ``rst_n`` to the reset pins are recovery checks with 1.6 ns or more.

==============  ==========================  ============  ===============  ===============  ==========
cone            worst register group        four slots    five, F1         five, F5         path cells
==============  ==========================  ============  ===============  ===============  ==========
eta finder      ``group_base``,             1.294         1.640            1.159            16 to 20
                ``first_strip``
phi finder      ``last_strip``,             1.673         1.125            1.247            17 to 20
                ``group_base``
eta allocator   ``pivot0/1``, ``center``    2.707         2.985            3.343            12 to 13
phi allocator   ``pivot0/1``                2.241         2.729            3.353            6 to 13
declustering    ``eta_near``, ``phi_near``  2.786         2.978            2.626            24 to 26
sorter          ``second_eta/phi``          3.880         2.958            3.012            21 to 25
==============  ==========================  ============  ===============  ===============  ==========

Every stage fits the 8.3167 ns period with more than 1.1 ns to spare before the clock tree, so no register is
needed inside the latency limit. The cluster finders' first two stages, the counts of clusters below each group
and the first and last strip of each cluster, keep the least margin at both sizes. The sorter's second candidate
lost 0.9 ns and grew from 21 to 24 or 25 cells, and declustering's distance compare changed little (24 cells
against 26 and 24). Synthesis alone had estimated the eta finder's ``group_base`` at -0.124 ns before repair.
The whole design's worst placed path is an SRAM read (+0.68 ns in F5, +0.86 ns in F1), as in hoopoe_cm.

First global routes
-------------------

The first global route is the one after the clock tree, before any repair (``reports/congestion_first.rpt``,
``make check-overflow``). The targets are at most 8 tracks and setup slack of at least +0.9 ns at the slow corner.
Regions of the overflow, in tracks: the strip beside the notch; the passage under the notch to row N's gap there,
and that gap; west of the stack above row N; the west end of row N below it; the rest.

=====  ========  ======  ========  ==========  ========  =====  ============  ==============  ===========
run    overflow  strip   passage,  west of     west end  rest   setup at      setup after     utilization
                         gap       stack       of row N         first route   stage 5         after stage 5
=====  ========  ======  ========  ==========  ========  =====  ============  ==============  ===========
F1     124       26      15        29          12        42     +0.923        +1.611          43.69%
F2     47        10      9         0           1         27     +1.008        +1.833          44.04%
F3     92        45      1         4           2         40     +1.093        +1.700          43.79%
F4     13        0       0         0           3         10     +1.144        +1.404          43.75%
F5     8         1       3         1           3         0      +1.314        +1.527          43.67%
=====  ========  ======  ========  ==========  ========  =====  ============  ==============  ===========

F1, the first floorplan (commit 8c4dc58, ``make DESIGN=hoopoe_cm5 layout-global-route``), overflows by 124 tracks.
The strip table of its ``5_global_route.odb`` (``make DESIGN=hoopoe_cm5 strip-table``, the passages of release
1.4's table measured on the derivative) shows where: the strip carries 11 of 12 tracks on Metal2 and 15 of 17 on
Metal4, the passage under the notch and row N's gap there are as full, while the west side of the stack across the
back-to-back SRAMs has 108 and 144 tracks free. The nets in the overflowing gcells are the crossbar windows of
slots 3 and 4 and their buffers, with the trunk's two legs. The crossbars stand in the south channel, and each
window bit ends at the AND of its read data bit, along the whole 784 um of its gap: the bits for the gap's east end
take the strip, and the rest turn round row N's west end and run on along the stack's west edge, 70 um further west.
The corridor of hoopoe_cm is anchored on row N's west end and lies almost wholly under the stack there.

===============  ======  ===========  ===========  ===========  ===========  ===========
cut              layer   hoopoe_cm    F1           F3           F4           F5
                         base 1.4
===============  ======  ===========  ===========  ===========  ===========  ===========
strip            Metal2  10 of 12     11 of 12     22 of 24     11 of 12     9 of 12
strip            Metal4  12 of 17     15 of 17     28 of 34     14 of 17     10 of 17
passage          Metal3  2 of 14      9 of 14      16 of 14     9 of 14      7 of 14
passage          Metal5  10 of 17     11 of 17     19 of 17     10 of 17     9 of 17
gap              Metal2  7 of 11      10 of 11     49 of 111    10 of 11     8 of 11
gap              Metal4  9 of 16      12 of 16     72 of 158    11 of 16     7 of 16
flank            Metal4  222 of 265   199 of 265   205 of 265   159 of 265   159 of 265
upper strip      Metal4  none         14 of 17     24 of 34     15 of 17     13 of 17
west of stack    Metal4  none         121 of 265   113 of 265   117 of 265   109 of 265
===============  ======  ===========  ===========  ===========  ===========  ===========

The tables are of the database after stage 5's repairs, as in runs/strip-1.rst, and hoopoe_cm's column is release
1.4's, remeasured with the same script. "gap" is row N's gap nearest the strip, west of the notch in hoopoe_cm,
under it in F1, F4 and F5, and 89.6 um wide under the strip in F3. The passage's cut lies between the strip and
that gap.

F2 (commit f58cd72) starts the derivative's corridor west of the stack, 130 um wide and 100 um below row N as in
hoopoe_cm's reduced revision. The overflow west of the stack and at row N's end goes (41 to 1), and the strip and
passage keep one net too many each along their length.

F3 widens the strip by moving the stack 20 sites west, and moves row N's west SRAM west to the stack's west edge,
so that row N's first gap (89.6 um) opens under the strip instead of under the notch. The strip has no rows, and
the wide gap is kept free of cells. It was laid out from commit f58cd72 with those changes and not kept. The wider
strip drew twice the nets (22 and 28) and overflowed again, by 45 tracks.

F4 (commit f4b4c00) keeps F1's SRAMs and F2's corridor, and holds the 128 window registers of each pair's slots in
the west 150 um of their gap during global placement. The windows from the crossbars then end at the gap's west
end, which the stack's west side reaches with tracks to spare, and spread inside the gap on its horizontal layers.
The strip and the passage keep the trunk, the notch pins' buffers and no overflow::

    overflow: base, first global route 13 tracks on 11 gcell edges, limit 8; most in 50 um squares: 4 H at (1550,
      300), 3 H at (1550, 350), 3 H at (900, 800), 1 H at (1500, 300), 1 H at (1550, 400)
    slack: 5_global_route_first setup 1.144 ns (tns 0.00 ns), hold 0.057 ns, cells 718873 um2, utilization 43.68%

F5 (commit e1e13a1) pads by a site on either side the 6,757 gates that feed the cluster finders' registers alone,
found by query from their loads, during placement. The finders' ranking cone had packed into a few gcells that F4's
first route overflowed by one or two horizontal tracks each (a22oi and nand gates at x 1,540 to 1,600 um, y 300 to
410 um). The first route meets the target, with no margin::

    overflow: base, first global route 8 tracks on 7 gcell edges, limit 8; most in 50 um squares: 3 H at (900, 800),
      3 V at (1700, 800), 1 V at (1600, 1200), 1 V at (850, 1200)
    OVERFLOW PASS: base
    slack: 5_global_route_first setup 1.314 ns (tns 0.00 ns), hold -0.053 ns, cells 715035 um2, utilization 43.61%

What-if routes, each one global route of a stage 4 database with the change and no other stage rerun, tested the
route settings first and were not kept. On F1, keeping global routing off Metal5 over row N and the pairs (the
reduced revision's rule) gave 85 tracks, with the passage doubling to 18, and keeping the strip, the passage and
row N's gap there to the trunk's tracks gave 92, the window nets overflowing west instead. On F2, closing the strip's
Metal2 gave 59, 11 of them in the lower gap. Global routing without timing gave 58 on F1 and 17 on F4, so the
router's timing-driven mode was not the cause of F4's remainder.

Routed layouts
--------------

``make DESIGN=hoopoe_cm5 layout-final`` then ``make DESIGN=hoopoe_cm5 check-layout-base``:

=====  ==============  ======  ===========  ============================  ===================
run    setup, hold     cells   utilization  die over cells and macros     router DRC, antennas
=====  ==============  ======  ===========  ============================  ===================
F2     +1.849, +0.076  738446  44.07%       3.079                         0, 0
F3     +1.704, +0.072  725170  43.81%       3.098                         0, 0
F4     +1.656, +0.086  724613  43.80%       3.098                         0, 0
F5     +1.624, +0.081  719506  43.69%       3.105                         0, 0
=====  ==============  ======  ===========  ============================  ===================

F2's routed layout fails the band (``FAIL: utilization 44.07% is above 44.0%``) and the locked outline goal
(3.079 against at least 3.08). By the end of stage 5 it had grown 17,900 um2 more than F1 through placement, tree
and repair, which F3 to F5, with the same corridor, did not, so the corridor is not the cause. F5 passes the
floorplan check at 43.69%, near the middle of the band. ``make DESIGN=hoopoe_cm5 check-floorplan-negative`` and
``check-layout-negative`` see the band fail the placed and routed F5 layouts in an outline 82.56 um wider (43.03%
and 42.98%). The same layout passes ``make DESIGN=hoopoe_cm5 check-floorplan``, ``eq`` (the placed netlist equal to
the RTL) and ``ci-early``.

hoopoe_cm unchanged
-------------------

Both revisions of hoopoe_cm were laid out again from stage 1 with the flow of commit e1e13a1 (``make
layout-final``, ``make REVISION=reduced layout-final``). Its synthesized netlist (sha256 245788e8) and both routed
DEFs (3780c071, 420ac24d) are release 1.4's.

Not done, and left
------------------

- F5 meets the first global route's target exactly, with 8 tracks and no margin: 3 at the south-west corner of row
  N's west SRAM, where the windows turn, 3 in row N's gap under the notch, and one each in the strip and west of
  the stack. Another placement draw may land above 8.
- Each floorplan was placed once, with the flow's seed. F2's extra growth was not traced to a cause. The placer's
  ``-routability_driven`` option gave F4's placement unchanged and was dropped.
- F1 was not taken past stage 5 in this record.
- The clock report, the sign-off and the hand-off were not run on the derivative here. The figures after stage 4
  use the flow's estimates and extraction, not the sign-off's parasitics.

F6: the pairs apart for the well rule
--------------------------------------

The first whole sign-off of F5 (signoff-cm5-1, DEF ``690d84ea``) passed every check but ``drc`` and ``record``. DRC
found 260 markers of rule NW.b1 (1.8 um of p-well between n-wells of different nets) along the line where the two
stacked pairs meet, at y = 1,552.86 um::

    fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
      at (1648.09, 1552.86) in hoopoe_cm5, (1637.03, 1552.86) in hoopoe_cm5, ...

The upper pair's lower SRAM stood on the next row above the lower pair's top edge, 1.44 um away, and each SRAM's
n-well reaches its edge. ``flow/macros.tcl`` now keeps 1.8 um between the pairs before snapping to the rows (commit
eb32c87), which puts the upper pair's lower SRAM at y = 1,557.36 um, 5.22 um above the lower pair, and leaves both
gaps at 129.96 um. hoopoe_cm has one pair and is placed as before. The record check failed because runs/signoff.csv
had no row for the derivative yet.

=====  ========  ==============  ==============  ===========  ============  ========
run    overflow  setup at        setup routed    utilization  router DRC    DEF
                 first route     (flow)          routed
=====  ========  ==============  ==============  ===========  ============  ========
F5     8         +1.314          +1.624          43.69%       0             690d84ea
F6     6         +1.004          +1.653          43.79%       0             35907b1c
=====  ========  ==============  ==============  ===========  ============  ========

F6 is the derivative's layout from here on. Its first global route overflows by 6 tracks (``python3
checks/overflow.py``: 3 vertical at (1700, 800) um, 2 at (1600, 1200) and 1 horizontal at (900, 800)).

Picture
-------

The congestion of a global route of F5 after the clock tree (``make DESIGN=hoopoe_cm5 layout-pictures``, commit
e1e13a1). The windows enter both gaps from the west side of the stack, and the two dark spots in the west region are
the cluster finders, padded.

.. image:: ../doc/images/layout_congestion_hoopoe_cm5.png
