clock-tree-5: the clock distribution of the derivative
======================================================

``hoopoe_cm5`` holds ten SRAMs: rows S and N of three aligned east, as in ``hoopoe_cm``, and two stacked pairs
back to back against the notch's west edge, each facing its own gap (129.96 and 133.74 um), with the 9 um passage
above row N kept. Release 1.4's ``flow/clock_trunk.tcl`` expected one pair above the notch's south edge and stopped
on four. The script now finds the SRAM groups by query: rows as SRAMs that share their south edge, stacked pairs as
the SRAMs above row N taken two by two from the south, the lower one mirrored so that both pin edges face the gap,
the gaps of row N, the south channel below it and the passage above it. Each pair's gap is a region of its own with
its own driver, and a clock gate whose registers lie in two of the regions that the SRAMs enclose (the channel and
the pairs' gaps) reaches the far ones by a leg of the trunk's kind between the two regions' corners.

The derivative was laid out from its placement (stage 3 of the floorplan work, 690,056 um2 of cells) through the
tree, routing and the ECO stage with 4 threads, at commit a01ba4d with the tree script of edf18be. Its clock was
judged by ``make DESIGN=hoopoe_cm5 clock-report`` with the sign-off's parasitics (``signoff run --only
parasitics``), and its workload power by ``signoff run --only power`` (``build/cm5/signoff/power-clock``), both with
the derivative's sign-off configuration.

Regions
-------

The channel is split at the gap of row N from 1,719.04 to 1,728.48 um, which parts its ``clk`` sinks most evenly.
That gap lies under the notch, east of the strip. Places are the region drivers' in the routed layout.

=================  ==========  ==============  ===========  ========================================================
region             registers   driver, um      SRAM taps    reached from the pin buffer
=================  ==========  ==============  ===========  ========================================================
west               2,480       (543, 635)      none         along the lower pair's gap to its west end
channel, west      2,348       (1,149, 556)    slot 0       down the strip, along the passage, through the split's gap
channel, east      898         (2,146, 514)    slots 1, 2   the same leg
``north_west_1``   364         (1,303, 1,236)  slot 3       straight, in the lower pair's gap
``north_west_2``   300         (1,248, 1,803)  slot 4       up the strip into the upper pair's gap
configuration      428         (279, 847)      none         the west leg of ``cmd_clk``
=================  ==========  ==============  ===========  ========================================================

The notch pins stand level with the lower pair's gap, so the pin buffers, the five split buffers and the lower gap's
driver lie in that gap. The crossbar window gate of ``eta_slot[4]`` sits in the lower gap with 49 of its registers
in the channel and 8 in the upper gap, and takes two crossing legs (``clknet_cross_0`` of 504 um to the channel's
mouth, ``clknet_cross_1`` of 524 um up the strip). No tree net joins two enclosed regions after the tree.

Trunk
-----

The channel leg (``clknet_split_clk_channel``, 607 um) runs from the split buffer down the strip between the lower
pair and the notch, east along the passage above row N and the die's margin under the notch, and down the split's
gap to the turn buffers two rows below it. The picture ``doc/images/clock_tree_hoopoe_cm5.png`` (``make
DESIGN=hoopoe_cm5 clock-picture``) shows it. The other legs are 395 um (lower gap), 903 um (upper gap) and 812 um
(west, for each clock). The routed trunk has 25 nets on the rule ``clock_trunk`` against 20 in ``hoopoe_cm``, and
``make DESIGN=hoopoe_cm5 check-trunk-rule`` passes:

::

    trunk: hoopoe_cm5 base, 25 nets of clock_trunk, 960 shapes; beyond 4.000 um of their pins least wire width
      0.400 um and least spacing 0.420 um; within it 502 shapes under the width and 112 under the spacing, least
      0.200 and 0.200 um; 0 faults

No clock net is routed round the SRAM stack. The largest excess over a net's spanning tree is 85 um, on a tree net
of 446 um span, and the upper gap's leg runs 21 um over its span.

Balance
-------

Times in ns at the slow corner, rising arrivals at the register clock pins. The first two rows are the stage logs'
``before the balance`` and ``after the balance`` lines (placement estimates after the tree, then the ECO stage on
the extraction with the capacitance scaled by 1.12). The last row is ``make DESIGN=hoopoe_cm5 clock-report``.

====================================  ==============  ==============  ==============  ==============
balance                               ``clk`` before  ``clk`` after   ``cmd_clk``     ``cmd_clk``
                                                                      before          after
====================================  ==============  ==============  ==============  ==============
after the tree, estimates             1.268 to 1.628  1.531 to 1.680  1.236 to 1.258  1.236 to 1.258
ECO stage, extraction, C x 1.12       1.596 to 1.785  1.674 to 1.827  1.315 to 1.359  1.322 to 1.368
routed, sign-off's parasitics                         1.583 to 1.753                  1.262 to 1.308
====================================  ==============  ==============  ==============  ==============

After the tree the ``clk`` spread falls from 0.359 to 0.150 ns: 49 tree buffers are resized or added to even out
sibling branches, 6 balancing buffers go in ahead of regions and gates, and the lift adds one and resizes three
branches. The ECO stage takes it from 0.189 to 0.153 ns with 9 balancing buffers at the roots of early
branches. Its lift ran all three rounds and still added buffers in the last, so a fourth round might have gone
further. The sign-off's parasitics read 0.170 ns, 0.017 ns over the ECO stage's figure. On ``hoopoe_cm``'s base
revision the same two read 0.155 and 0.145 ns.

Result
------

The targets are those of ``hoopoe_cm`` release 1.4. Its figures are from the specification (signoff-9).

==========================================  ==============  ==============  ==============  ==============
figure, ns                                  cm5 slow        cm5 fast        cm base slow    bound
==========================================  ==============  ==============  ==============  ==============
``clk`` insertion delay, mean               1.664           0.731           1.717
``clk`` spread                              0.170           0.111           0.155           0.20, slow
``cmd_clk`` spread                          0.046           0.015           0.079           0.10, slow
SRAM ``A_CLK`` arrivals                     0.576 to 0.753  0.254 to 0.356  0.560 to 0.756
least SRAM margin on its read registers     0.856           0.358           0.916           0.10
worst slew inside the trees                 0.196           0.092           0.181           0.30, slow
clock nets round the SRAM stack             0                               0               0
==========================================  ==============  ==============  ==============  ==============

::

    clock: hoopoe_cm5 base slow, clk 1.583 to 1.753 ns (spread 0.170, mean 1.664), cmd_clk spread 0.046 ns, 10 of
      10 SRAM clocks at least 0.10 ns before their earliest read register (least margin 0.856 ns), worst tree slew
      0.196 ns, 0 clock nets round the SRAM stack, 0 faults
    CLOCK REPORT PASS: base at slow fast

The earliest registers are the crossbar window registers of ``eta_slot[4]`` in the lower gap (1.583 ns), the latest
the noise mask registers of ``gen_noise[1]`` by the west edge (1.753 ns). ``clk`` has 1,263 tree buffers (108
``sg13g2_buf_16``, 287 ``buf_8``, 846 ``buf_4``, 14 ``buf_2``, 8 ``buf_1``) and 11 levels, ``cmd_clk`` 88 and 8.

The row ``clock-tree-5-cm5`` of runs/runs.csv holds the flow's own figures of the final stage (setup +1.602 ns,
hold +0.060 ns, 719,317 um2 of cells, 43.69% over the L), the router's 0 violations and the first global route's
124 tracks of overflow.

The workload's power (``signoff run --only power``) is 21.06 mW, of which the clock takes 6.07 mW, against 5.78 and
6.07 mW for ``hoopoe_cm``'s revisions at eight SRAMs (runs/release-1.4.rst). The power check passed, with the note
that its activity comes from a run without cell delays.

``hoopoe_cm``
-------------

Each change to the shared scripts was followed by stages 4 to 8 of both revisions, and the merge of the floorplan
work by stages 1 to 8. Every run gave release 1.4's routed DEFs, ``3780c071`` (base) and ``420ac24d`` (reduced),
the last at commit a01ba4d. ``make clock-report`` passes on both revisions with release 1.4's figures (base slow
``clk`` 1.626 to 1.782 ns, least SRAM margin 0.916 ns), and ``make check-trunk-rule`` with 20 nets and no fault.

Failed
------

- The first tree stage of the derivative stopped in ``flow/clock_trunk.tcl`` on a bracket missing from the lookup
  of the next pair's lower edge, which only a second pair reaches. The fix is edf18be.
- The derivative's parasitics step stopped with ``-D revision: [vars] has no such entry``, since a design of one
  outline has no revision in its configuration. ``checks/clock_tree.mk`` now passes the revision only where the
  design has a reduced outline (4817962).
- The power check refused the configuration's workload ``test=cm5/workload``, because the sign-off names the
  bench's runs without the case folder. The run above used ``test=workload``, and the configuration must be changed
  to match.

Not done, and left
------------------

- The first global route of the derivative overflows by 124 tracks, against the 8 of ``hoopoe_cm``. The strip
  beside the lower pair's lower SRAM is full on its vertical layers (24 of 24 tracks at each gcell from 1,037 to
  1,224 um, 25 at two), and two of its 20 nets are the trunk's channel leg and the crossing leg
  ``clknet_cross_0``, which the rule makes twice as wide and spaced. Of the edges that the congestion report
  lists over capacity, the strip holds 2 tracks, and about two thirds of the rest lie in the west region and a
  fifth in the channel.
- The sign-off's slack, electrical, clocks and IR checks were not run on this layout, nor a whole sign-off.
- The fast corner is not balanced on its own, and every figure is from one draw.
