spares-2: the derivative's spare cells against its routed cell count
=====================================================================

The first clean run of release 1.5, signoff-10 (runs/release-1.5.rst), signed off the derivative's floorplan F6
(DEF ``35907b1c``) with 311 spare cells in 20 groups. The sign-off counts 38,498 placed cells in that layout, so the
spares were 0.81% of them, where the target is about 1% and ``hoopoe_cm`` carries 0.93% and 0.96%. The spare check
counted the spares but did not bound their share, and floorplan-5 had given 1.06% against the 29,443 cells of the
placement, before the clock tree, repair and hold cells.

Cause
-----

``flow/spares.tcl`` puts the SRAM, output and configuration groups in fixed places and one logic group of 16 cells
in each 500 um tile that holds at least 5% of the cell area. The derivative's cells spread over a core 20% larger,
so only 8 of its tiles reach 5%, against 9 in ``hoopoe_cm``, which has 18% fewer cells. The count of its own groups
(10 SRAM groups of 15, the output group of 15 and the configuration group of 18) left the share at 0.81%.

Fix and attempts
----------------

For the attempts the tile rule was kept and made a setting of each level, with ``hoopoe_cm``'s values unchanged, so
that its layouts stay identical. The grain was chosen from the tiles of the derivative's global placement, counted for each setting
before any layout was run: 500 um and 5% give 8 logic groups, 450 um and 4% give 11, 400 um and 4% give 12, and
400 um and 3% give 13. Three were laid out to the end from the same netlist, at 4 threads. The first global route's
overflow decided, since the floorplan left 2 tracks of margin under the limit of 8::

   overflow: base, first global route 14 tracks on 8 gcell edges, limit 8; most in 50 um squares: 6 V at (1600, 1200), 4 V at (1700, 800), 3 H at (900, 800), 1 H at (850, 1200)
   overflow: base, first global route 8 tracks on 8 gcell edges, limit 8; most in 50 um squares: 3 V at (1700, 800), 2 H at (900, 800), 2 V at (1600, 1200), 1 V at (800, 1000)
   overflow: base, first global route 14 tracks on 8 gcell edges, limit 8; most in 50 um squares: 8 V at (1600, 1200), 3 V at (1700, 800), 2 H at (900, 800), 1 V at (850, 1200)

==========  ==========  ======  ======  =====  ==============  ===========  ==========  ===========
run         tiles       groups  spares  share  first overflow  setup, flow  hold, flow  utilization
==========  ==========  ======  ======  =====  ==============  ===========  ==========  ===========
F6          500 um, 5%  20      311     0.81%  6               +1.653 ns    +0.068 ns   43.79%
spares-2-a  400 um, 3%  25      391     1.00%  14              +1.553 ns    +0.036 ns   43.87%
spares-2-b  450 um, 4%  23      359     0.93%  8               +1.462 ns    +0.064 ns   43.86%
spares-2-c  400 um, 4%  24      375     0.97%  14              +1.593 ns    +0.090 ns   43.88%
==========  ==========  ======  ======  =====  ==============  ===========  ==========  ===========

Shares are those of ``checks/spares.tcl`` against the placed cells of each routed DEF, fill and SRAMs aside, as the
sign-off counts them. Setup and hold are the flow's own figures after stage 8. The overflow lands on the same three
places in every run: the strip beside the notch at the lower pair (1,600, 1,200), row N's gap under the notch
(1,700, 800) and row N's west end (900, 800). Runs a and c, with more groups than b, overflow most at the strip,
which no new group stands beside, so the amount follows the whole placement's draw more than any one group, and the
margin of F6 at these places is thin.

Attempt b (DEF ``26aef79e``) met the overflow limit, and a partial sign-off of it (drc, lvs, antenna, routing,
slack, clocks, electrical, corners, parasitics) passed with setup +1.471 ns and hold +0.068 ns, as did the decks'
extra DRC rules (2,988 s). Its spare check passed at 0.93%. The next clean run, signoff-11 at commit 053b8eb, rebuilt
all three layouts, signed off both revisions of ``hoopoe_cm`` with their release 1.4 figures, and reproduced b's DEF,
but the derivative's clock report failed on it::

   FAIL: clock slew 0.322 ns at clkbuf_trunk_clk_channel_west/A at the slow corner, over its bound of 0.30 ns
   FAIL: clock net clknet_split_clk_channel is routed 2178 um for a span of 591 um, round the SRAM stack
   FAIL: clock net clknet_split_cmd_clk_config is routed 2286 um for a span of 1109 um, round the SRAM stack

The router took the trunk's channel leg of ``clk`` and the ``cmd_clk`` leg to the configuration path round the
stack rather than along the passage above row N, and the longer leg drives the channel's west trunk buffer at 0.322
ns. F6 routes neither leg round the stack. The run was stopped there, before the derivative's whole sign-off, and the
attempts had not run the clock report before it.

None of the three layouts meets every target, so the derivative keeps F6 with 311 spares (0.81%), which meets every
other target, and the share stands in signoff/pending with this cause. The flow returned to the rule of 500 um and 5%
for both levels (commit 8d6ffc0), which gives F6's DEF again.

The check
---------

The spare check now fails a layout whose spares lie outside 0.90 to 1.10% of its placed cells. On the F6 layout it
fails at 0.81%, and its negative run (``make spares-report-negative``) takes the SRAM groups' spares out of
``hoopoe_cm``'s base layout and must fail at 0.56%. ``hoopoe_cm``'s layouts pass at 0.93% and 0.96%.

Not done
--------

The overflow's margin at the three places was not widened, the trunk legs were not fixed to the passage by a route
guide, and each attempt is one draw. Adding spares changes the whole placement, so a fourth attempt would need one of
those two fixes first.
