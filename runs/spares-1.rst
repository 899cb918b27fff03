spares-1: spare cells and their count
=====================================

Release 1.0 had no spare cells, so no logic change could be made once the base layers were frozen.
``flow/spares.tcl`` now adds them after the timing-driven global placement (specification, Spare cells). These runs
set how many the layout can carry. Each placed and routed both revisions from the same scanned netlist as spares-0,
which is the flow at commit 6a19a6a without spares. The layout tools repeat exactly at a fixed thread count, so each
figure is one draw and a rerun gives it again.

What limits the count
---------------------

The first set, about 1% of the cells, had 16 spares in each of 22 groups (18 in the configuration path's), every
group with a scan flop. It put the routed base revision at 43.89%, and the floorplan check failed it twice::

   utilization: 43.89% of the L core (4225856 um2), 654015 um2 of cells, 1200819 um2 of macros; planned 43.53%
   FAIL: utilization 43.89% is outside 43.5 to 43.7%
   reduced outline: 4 steps of 30.24 um remove 8.61% of the core, predicted utilization 48.03%
   FAIL: the reduced outline would reach 48.03% with the base revision's cells

The spares took 5,802 um2, or 0.14% of the base core, yet the base revision grew by 13,276 um2 over spares-0. Part
of the rest is the clock tree and hold repair of the flops, and most of it is repair at global routing. Its first
route left setup at -2.6 to -3.1 ns in three of the four base runs and at -7.0 to -10.4 ns in every reduced run,
with or without spares, and the repair then buffers a different set of paths for every placement. Against spares-0,
the growth beyond the spares' own area ranged from 2,200 to 7,500 um2 in the base revision and from 3,200 to
6,100 um2 in the reduced one, and it did not fall with the count. The reduced revision came out at 47.94 to 47.98%
with every set.

The count was therefore cut twice. spares-2 took three gates out of each group, put a ``buf_4`` in place of the
``buf_8``, and used 500 um squares for the logic groups in place of 400 um ones. spares-3 took out another gate and the flops of the SRAM and output
formatter groups, leaving 11 gates in every group and flops only where logic is dense and in the configuration path.

The base band of the floorplan check was the outline's aim for the design's own cells, 43.5 to 43.7%, and no set
with spares met it. Utilization counts the spares, and the check now takes the base revision up to the requirement's
44%, while the 48% limit of the reduced revision is judged on that revision and predicted from the base one.

Runs
----

Setup and hold are the layout's own figures after the final stage, utilization counts the spares, and spares count
the spare cells without their ties. Overflow is at the first global route.

=================  ===========  ======  ========  ========  ==========  =========  ===========  ========
run                spares       flops   setup ns  hold ns   cells um2   util. %    cells        overflow
=================  ===========  ======  ========  ========  ==========  =========  ===========  ========
spares-0 base      0            0       0.921     0.076     640,739     43.58      33,792       14
spares-0 reduced   0            0       1.035     0.071     642,559     47.73      33,835       615
spares-1 base      354          24      0.934     0.074     654,015     43.89      ..           ..
spares-1 reduced   306          21      0.985     0.062     650,785     47.94      ..           ..
spares-2 base      236          20      0.987     0.074     646,982     43.73      ..           ..
spares-2 reduced   262          22      1.051     0.067     650,943     47.95      ..           ..
spares-3 base      209          11      0.984     0.082     647,427     43.74      34,173       17
spares-3 reduced   233          13      0.952     0.087     652,250     47.98      34,662       635
=================  ===========  ======  ========  ========  ==========  =========  ===========  ========

spares-3 is the flow as committed. Its spares take 3,181 um2 (0.61% of the base revision's cells, with 72 tie cells)
and 3,598 um2 (0.67%, with 82 tie cells). Without them the base revision is at 43.66%, and the prediction of the
reduced revision from it is 47.86%.

Checks on spares-3
------------------

- ``make eq`` proved the placed base netlist with its spares equal to the RTL.
- ``make check-layout-base`` and ``check-layout-reduced`` passed, with 11 and 13 spare flops on no chain, and so did
  ``make check-floorplan`` on the placed base revision.
- ``make check-scan`` and ``make check-reset`` passed on both routed netlists.
- ``make spares-report`` passed on both, and ``make spares-report-negative`` failed each faulty copy as it should.
- ``make clock-report`` passed on both revisions. The least SRAM margins on their read registers are 0.179 ns (slow)
  and 0.074 ns (fast) in the base revision and 0.196 and 0.073 ns in the reduced one. At the slow corner the spare
  flops' clocks arrive at 1.62 to 1.78 ns, against a ``clk`` mean of 1.73 and 1.70 ns, and none is among the latest
  sinks.
- ``signoff run --only slack,electrical`` passed on both revisions. The sign-off's figures are setup 0.993 ns and
  hold 0.059 ns (base) and setup 0.964 ns and hold 0.030 ns (reduced).
- ``signoff run --only structure,crossings,placement,clocks,routing`` and ``--only equiv,rtl`` passed on both
  revisions, and ``--only antenna,grid`` on the base revision.
- ``signoff run --only frozen`` failed the reduced revision of spares-1 on its 21 added spare flops, and the gates
  passed it unlisted. With ``except = ["spare_*"]`` under ``[frozen]`` it passed on both revisions of spares-3.

Not run: the whole sign-off, with the drop, power, DRC and LVS checks, the antenna and grid checks of the reduced
revision, and the hand-off check. The cell counts and the overflow of spares-1 and spares-2 were not kept.
