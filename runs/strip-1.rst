strip-1: the reduced revision's first global route
==================================================

Release 1.3's reduced revision overflowed by 135 tracks at its first global route, against 11, while the base
revision had 8 against 8 (signoff-8). This record measures where and why, gives each attempt, and ends with the
change kept: a wider corridor at the west end of row N, and global routing kept off Metal5 over the SRAMs of row N
and the pair. Both are in the reduced revision alone. The first route is the one after the clock tree, before any
repair, whose report ``flow/global_route.tcl`` keeps as ``reports/congestion_first.rpt``, and ``make check-overflow``
(checks/overflow.py) sums it against the targets. ``make strip-table`` (checks/strip_table.tcl) gives the passages'
table from the guides of ``5_global_route.odb``, the database after the route's repairs.

Geometry
--------

The geometry by the notch is the same in both revisions. Every figure is in um, from the layouts' DEF.

===================================  ======================================================================
item                                 place
===================================  ======================================================================
the pair's lower SRAM                x 719.04 to 1,503.52, y 948.78 to 1,140.12
core notch, die notch                x 1,503.84 (0.32 beyond the SRAM), x 1,513.44
strip beside the notch               9.92 wide from the SRAM to the die edge, no cell rows
row N                                three SRAMs, y 748.44 to 939.78, from x 644.64 (its west end)
passage above row N                  9.00 high, y 939.78 to 948.78
row N's gap by the notch (gap 1)     x 1,429.12 to 1,438.56
``clk`` pin                          x 1,512.87, y 1,448.16 on Metal3, on the notch's west edge
===================================  ======================================================================

The SRAMs block Metal1 to Metal4. A net between the south channel and the pair's gap crosses row N at gap 1 or at
the row's west end, and from gap 1 reaches the pair's gap through the passage and the strip. The trunk's channel leg
(``clknet_split_clk_channel``) and the stack crossing (``clknet_cross_0``) run from the notch down the strip, west
along the passage and down gap 1, on Metal4 and Metal5 with the rule ``clock_trunk`` (two tracks each).

Where the overflow lay in release 1.3
-------------------------------------

Regions of the first route's overflow, in tracks, on release 1.3's layouts (``build/layout/*/reports/
congestion_first.rpt`` of that commit's flow, rerun on its stage 4 databases with the same result). The west end is
x below 700 and y 550 to 1,100, the strip x of 1,495 and above with y of 900 and above, and the gap x 1,380 to 1,460
with y 650 to 950.

==========  =====  ========  =====  ===  =====
revision    total  west end  strip  gap  other
==========  =====  ========  =====  ===  =====
base        8      4         0      3    1
reduced     135    92        30     3    10
==========  =====  ========  =====  ===  =====

The figure of 86% in the strip in runs/release-1.3.rst came from the last route of stage 5, after repair, which
wrote over the first route's report: 294 tracks, 166 in the strip and 113 at the west end. The first route's report
is now kept beside it.

The strip's table
-----------------

From ``make strip-table`` on release 1.3's ``5_global_route.odb`` (before) and on the one of commit c73e6e4 (after),
whose route settings this record ends with. "used" counts the tracks that guides take across the cut, two for a
net on ``clock_trunk``, and "capacity" the tracks that global routing may use there after the layer adjustments.

=================  ======  ===============  ===============  ===============  ===============
cut                layer   base 1.3         reduced 1.3      base 1.4         reduced 1.4
=================  ======  ===============  ===============  ===============  ===============
strip              Metal2  11 of 12         15 of 12         10 of 12         9 of 12
strip              Metal4  12 of 17         17 of 17         12 of 17         13 of 17
passage            Metal3  7 of 14          7 of 14          2 of 14          3 of 14
passage            Metal5  12 of 17         14 of 17         10 of 17         10 of 17
gap 1              Metal2  8 of 11          9 of 11          7 of 11          9 of 11
gap 1              Metal4  8 of 16          13 of 16         9 of 16          11 of 16
flank, 150 west    Metal4  213 of 265       247 of 265       222 of 265       224 of 265
=================  ======  ===============  ===============  ===============  ===============

The two trunk nets cross the strip on Metal4 and Metal5 in every case, and no other net of the rule does. The
placed-cell density beside the passages:

=====================================  ==========  ===========  ==========  ===========
window (um)                            base 1.3    reduced 1.3  base 1.4    reduced 1.4
=====================================  ==========  ===========  ==========  ===========
pair's gap by the strip, 100 x 100     34.0%       36.5%        33.6%       33.9%
channel below gap 1, 110 x 100         52.1%       55.2%        51.3%       51.0%
west end of row N, 150 x 492           22.6%       25.5%        22.5%       7.7%
=====================================  ==========  ===========  ==========  ===========

The reduced revision carries the same trunk as the base revision through the same strip. What differs is the
traffic: four more nets on Metal2 and five more on Metal4 in the strip, five more on Metal4 in gap 1, and 34 more at
the flank west of row N, with 3 points more cell density at its west end. Its channel is 121 um lower for the same
logic, so more of the nets between the channel and the pair look for a way past row N.

Attempts
--------

Each was judged at the first global route of the reduced revision, laid out from placement on release 1.3's netlist
with 4 threads. Setup, hold and utilization are those after the stage's repairs (``5_global_route``). "Seed 2" is
the same flow with another placement draw (``LAYOUT_SEED=2``).

=====  ==================================================================  ========  =====================================
name   change                                                              overflow  after repair: setup, hold, utilization
=====  ==================================================================  ========  =====================================
A      the pair moved 20 sites (9.6 um) west, and a hard blockage in the   69        +0.764, +0.098, 47.77%
       new room beside its lower SRAM
B      the trunk nets that cross the stack on the ordinary rule            77        +1.838, +0.089, 47.74%
C      B and the corridor of D                                             8         +1.770, +0.085, 47.58%
C      the same, seed 2                                                    14        +1.126, +0.090, 47.50%
C      the same on the base revision                                       9         +1.702, +0.094, 43.35%
D      the corridor at row N's west end 130 um wide and from 100 um        10        +1.725, +0.087, 47.56%
       below row N (85 and 50 um before)
D      the same, seed 2                                                    14        +0.426, +0.095, 47.53%
E      D, and gap 1 widened by 20 sites (row N's west SRAM moved west)     84        +1.729, +0.090, 47.57%
E      the same on the base revision                                       11        -0.017, +0.081, 43.36%
F      D with 50 congestion rounds of the router                           10        (as D)
F      the same, seed 2; and on the base revision                          14; 8     (as D)
=====  ==================================================================  ========  =====================================

A emptied the strip but moved the overflow to the west end (about 40) and into gap 1 under the notch (about 24). B
emptied the strip too, but the tree builder then put the channel leg on its own wide rule and nearly all the
overflow went to the west end. The corridor (D) took the west end from 92 to 2 and left the overflow in gap 1 (7 of
10, and 9 of 14 on seed 2). E drew more nets into the wider gap (19 tracks there) and took the base revision over
its target, and F changed nothing, since the router stops its rounds once every overflowing edge has free real
tracks. D was kept (commit 604aead) as the one that cuts the overflow at its largest cause with no cost in timing.

With the clock changes of this release (runs/clock-tree-4.rst) the tree moved, and D gave 14 tracks on the flow's
own seed: 5 at the west end and 9 at gap 1's south end, on the four gcells at x 1,425.6 to 1,440 and y 747.4 to
761.8, where usage was 20 of 17, 20 of 17, 11 of 9 and 10 of 9.

The cause at gap 1
~~~~~~~~~~~~~~~~~~

The guides of that route cross gap 1's south end with 26 nets and layers but its middle (y 850) with 15. The extra
nets come up from the channel into the gap's lowest gcells, climb to Metal5 there and run west over row N's SRAMs to
x 511 to 626, beyond the row's west end: ``net30909``, from a buffer at (1,466, 612) to a window register of
``phi_slot[3]`` at (1,317, 1,157), is one. Metal5 over row N is open, but the SRAMs block Metal1 to Metal4 under it,
so a net gets onto it only in a gap or along an SRAM's edge, and the gap's vertical tracks carry the climb.

What-if routes, each one global route of the stage 4 database of the reduced revision with the change, no other
stage rerun:

===================================================================  ========  ========  ===  ========  =====
change on the reduced revision's stage 4 database                    overflow  west end  gap  strip     other
===================================================================  ========  ========  ===  ========  =====
none (reproduces the stage)                                          14        5         9    0         0
both trunk nets through gap 1 on the ordinary rule                   10        1         8    1         0
cells moved out of 70 x 38 um below gap 1 (88 cells, legalized)      15        3         11   0         1
cells moved out of 40 x 23 um below gap 1 (32 cells)                 13        3         9    1         0
Metal5 kept from global routing over gap 1 alone                     11        3         7    0         1
Metal5 kept from global routing over row N                           7         5         0    0         2
Metal5 kept from global routing over row N and the pair              4         3         0    0         1
===================================================================  ========  ========  ===  ========  =====

The wide rule takes one track of the nine, and the cells at the gap's mouth none. The lane does. The same what-if on
the stage 4 databases of D's two draws (the clock of release 1.3) gave 10 and 14 without the change, 3 and 8 with
row N, and 3 and 6 with row N and the pair. On the base revision it gave 6 without, 11 with row N (8 at the west
end) and 12 with row N and the pair: there the lane carries nets that would otherwise round the narrower corridor.

Change kept
-----------

``flow/route_settings.tcl`` keeps global routing off Metal5 over each SRAM of row N and the pair in the reduced
revision, but for the gcell rows along their north and south edges (an inset of 6.5 um), with
``set_global_routing_region_adjustment``. The base revision keeps the lane, and its corridor of 85 by 50 um. Both
revisions were laid out from the stage that changed with ``make layout-final``; the base revision's DEF came out
identical (``3780c071``).

==========  ========  ========  =====  ===  =====  =========================================
revision    overflow  west end  strip  gap  other  after repair: setup, hold, utilization
==========  ========  ========  =====  ===  =====  =========================================
base        6         2         0      2    2      +1.642, +0.096, 43.35%
reduced     4         3         0      0    1      +1.725, +0.093, 47.56%
==========  ========  ========  =====  ===  =====  =========================================

::

    overflow: reduced, first global route 4 tracks on 3 gcell edges, limit 11; most in 50 um squares: 3 V at
      (600, 700), 1 H at (550, 400)
    OVERFLOW PASS: base reduced

Not done, and left
------------------

- The what-ifs route a stage 4 database once and are not layouts. The change kept was laid out and routed whole.
- The remaining overflow sits at the west end of row N in both revisions, at the corner of its west SRAM.
- Attempts A, B, C and E were laid out to stage 5 only; their overflow figures come from their own reports, which
  were not kept. E's seed 2 overflow was not recorded.
- Moving the trunk off gap 1 (through TopMetal1 over row N, or round the west end) was not tried: the lane was the
  larger user of the gap, and the legs were one track of nine there.
- Each figure is from one draw unless a seed is named.

Picture
-------

The congestion of a global route of the reduced revision after the clock tree, with this release's route settings,
as ``make build/layout/reduced/congestion.png`` (flow/congestion_image.tcl) draws it on the layout of commit
c73e6e4. Red marks the most used gcells. The darkest spots lie west of row N's west end and below the pair's west
end, and the channel between rows S and N is crowded west of its middle.

.. image:: ../doc/images/layout_congestion_reduced.png
