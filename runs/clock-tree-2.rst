clock-tree-2: the late sinks of clk
===================================

At the slow corner of base-10 the ``clk`` registers spread over 0.548 ns, against 0.267 ns in reduced-10. These runs
looked for the late sinks and their cause, on base-10 and reduced-10 and on both revisions built again at commit
6a19a6a (synthesis on the layout flow's Liberty, flow unchanged), and tried ten settings of the tree on the new
placement. Figures are rising arrivals without derates, from ``make clock-report`` with the sign-off's parasitics
unless a row says otherwise.

The late sinks
--------------

In base-10 the six latest registers are window registers of the slot of ``eta_slot[3]``, the upper SRAM of the
north-west pair. They stand at x = 1,314 to 1,369 um, y = 709 to 724 um, in the south channel beside their crossbar,
and hang on ``clkbuf_leaf_8__00554_`` behind the slot's window gate ``eta_slot[3].u_slot.u_window_gate``. The next
latest, at 1.97 ns, are on the same gate. Its 64 registers lie on both sides of the SRAM stack that parts the south
channel from the north-west gap (row N and the pair's lower SRAM, y = 748 to 1,140 um): some beside the crossbar, the
others north of the pair.

::

    latest leaf cells (base-10, slow)
      clock     leaf                    sinks  latest ns  most detoured net       routed um  span um  gate
      clk       clkbuf_leaf_8__00554_       6      2.235  clknet_2_1__f__00554_        2716      882  eta_slot[3].u_slot.u_window_gate.u_cell
      clk       clkbuf_leaf_2__00554_       1      1.974  clknet_3_3__f_clk            1822      697  eta_slot[3].u_slot.u_window_gate.u_cell

No signal route crosses the stack north to south, because the SRAMs block Metal1 to Metal4. A tree net from one side
to the other runs through a gap of row N, along the 9 um channel between row N and the pair, and round the pair's west
end or up the strip beside the notch, so it is routed three to four times its span. The tree builder estimates it as
a straight wire and balances the branch as if it were one. The registers behind ``clkbuf_leaf_8__00554_`` were estimated
at 1.994 ns after the tree and came to 2.235 ns extracted, with a slew of 0.447 ns at the leaf's input, the worst of
the tree. The builder also moves each clock gate to the middle of its registers. For this gate the middle lies on
the macros, so the gate is put north of them (from (941, 707) after placement to (1,205, 1,145) um after the tree in
the new base layout), and the branch crosses the stack twice: north to the gate, and south again to half of its
registers.

reduced-10 has the same fault in the slot of ``phi_slot[3]``, the pair's lower SRAM, whose latest leaves hang behind
``clknet_0__00562_`` (2,010 um routed, 699 um span). Its spread is smaller only because the rest of its tree is
0.33 ns later (mean 2.099 ns against 1.767 ns), while its detoured branch is 0.05 ns later (2.288 ns against
2.235 ns).

The late registers cost no setup. In base-10 the window register with the latest clock has +6.91 ns of setup slack
from its crossbar and +3.15 ns to the code register of its slot (slow corner, without derates). Its hold path from
the crossbar carries four hold cells.

The new layouts
---------------

The layouts of 6a19a6a show the same mechanism on other sinks, since the placement changed with the netlist.

=====================  ==========================================  ================  ================================
revision and clock     latest leaves                               routed/span (um)  sinks on both sides of the stack
=====================  ==========================================  ================  ================================
base, ``clk``          ``clkbuf_leaf_5__00554_`` and two more,     1,972/454         window registers of the slot of
                       2.017 ns                                                      ``eta_slot[3]``, gate moved north
base, ``cmd_clk``      ``clkbuf_leaf_14_cmd_clk``, 1.808 ns        3,042/1,079       both reset synchronizers, north
                                                                                     of the pair, on a buffer in the
                                                                                     south leg
reduced, ``clk``       ``clkbuf_leaf_208_clk`` and two more,       1,889/608         address registers of the pair's
                       1.940 ns                                                      slots, on a buffer in the south
                                                                                     channel
=====================  ==========================================  ================  ================================

::

    latest leaf cells (6a19a6a base, slow)
      clock     leaf                    sinks  latest ns  most detoured net       routed um  span um  gate
      clk       clkbuf_leaf_5__00554_       4      2.017  clknet_3_1_0_clk             1972      454  eta_slot[3].u_slot.u_window_gate.u_cell
      clk       clkbuf_leaf_302_clk         8      1.967  clknet_3_1_0_clk             1972      454  none
      cmd_clk   clkbuf_leaf_14_cmd_clk      3      1.808  clknet_7_4__f_cmd_clk        3042     1079  none

The tree-stage estimate of the new base tree spread by 0.091 ns, the global-route estimate by 0.263 ns, the flow's
own extraction by 0.226 ns and the sign-off's by 0.331 ns. Only the global-route estimate sees the detours, so the
settings below were judged there and then routed.

Settings tried
--------------

Each setting was run from the placement of 6a19a6a through the tree, global routing, detailed routing and the final
stage, and its clock tree measured with the sign-off's parasitics. Detailed routing took about a minute, so every
setting that reached global routing with a sensible tree was routed. Setup and hold are the flow's own final
figures. The overflow is that of the first global route, in tracks.

==============================================  ==================  ======  ============  ========  ================
setting (base revision)                         clk min/mean/max    spread  setup, hold   overflow  reduced spread
==============================================  ==================  ======  ============  ========  ================
flow as it is                                   1.686/1.751/2.017   0.331   0.921, 0.076  14        0.400
``-sink_buffer_max_cap_derate 0.3``             the flow's tree     ..      not routed    ..        not run
``-apply_ndr full``                             1.683/1.755/1.844   0.161   0.997, 0.082  76        0.453 (1)
``-apply_ndr none``                             1.941/2.000/2.318   0.377   0.877, 0.081  16        0.420 (2)
double spacing on clock nets over 300 um        1.670/1.747/1.999   0.329   0.999, 0.077  17        not run
clock gates held where placement put them       1.743/1.813/2.037   0.294   1.019, 0.063  16        0.511 (3)
a branch of its own for each side of the stack  1.958/2.030/2.218   0.260   0.741, 0.080  19        not run
tree evened out after the first global route    1.933/2.011/2.191   0.258   0.951, 0.066  14        not run
cells across the stack moved to their own side  the flow's tree     ..      0.921, 0.076  14        0.434 (6)
``-distance_between_buffers 600``               max 2.308 (4)       ..      not routed    19        not run
``-distance_between_buffers 200``               min 4.624 (5)       ..      not routed    ..        not run
==============================================  ==================  ======  ============  ========  ================

(1) At the fast corner the SRAM clock of ``eta_slot[3]`` arrives 0.048 ns after its earliest read register. (2) The
least SRAM margin at the fast corner is 0.002 ns. (3) At the fast corner the SRAM clock of ``eta_slot[0]`` arrives
0.022 ns after its earliest read register. (4) At global routing, against 1.828 ns for the flow's tree. (5) At the
tree stage, against 1.633 ns for the flow's tree by the same estimate, with 32 levels. (6) None of the 13 base
cells had a driver of its branch on its own side within 30 ps, so the base tree did not change. Six reduced cells
moved, the latest sink came 0.094 ns earlier, the earliest 0.128 ns earlier, and the worst slew in the tree rose to
0.860 ns.

The flow leaves the default, double spacing on the nets of the upper half of the levels. Double spacing on every
tree net above the leaves halved the base spread, because the router then took the trunk net to the gate through the
strip (1,037 um) instead of round the pair (1,972 um). On the reduced revision the same setting sent another net
round the stack, widened the spread and broke the SRAM clock rule, and it added 62 and 64 tracks of overflow. The
change of route is a matter of congestion, not of the setting, so it was not kept. Holding the gates where placement
put them kept this gate south of the stack, which moved the crossing from the trunk into the gate's branch, and the
north half of its registers became the latest. A buffer for each side of the stack at the port, and the
place-and-route tool's own repair of the tree after the first global route, evened the tree by delaying every other
sink, and raised the latest sink by 0.17 to 0.20 ns. The buffers at the port also cost 0.18 ns of setup. The
distance limit chained buffers along every branch. Moving each tree cell whose net from its driver meets SRAMs on
both ways round onto a cell of the same branch and arrival on its own side (a script after the tree) found no such
cell in the base revision, and in the reduced one the new nets were up to 1,060 um long and slow. A bound on the
tree's total skew was not tried, because that skew includes the deliberate lead of the SRAM clocks (0.17 to 0.70 ns
at the slow corner), which the SRAM read paths need.

No setting is kept, and flow/cts.tcl is unchanged. The late sinks come from where the placer puts the sinks of one
branch, on both sides of the SRAM stack, and from the tree builder's straight-wire estimate of a crossing. Neither
is a setting of the tree. Which sinks straddle the stack changes with every placement, so a placement changed for
congestion will show other late leaves, which the clock report names. A placement that keeps each clock gate's
registers, and the pair's slot registers, on one side of the stack would remove the crossings.

Clock trees of the new layouts
------------------------------

The same measure for release 1.0 and for the layouts of 6a19a6a with the flow unchanged. Times in ns, the margin
being the earliest read register's arrival minus the SRAM's.

===================  ======  =====  =====  =====  ======  ============  =================
layout               corner  min    mean   max    spread  cmd_clk mean  least SRAM margin
===================  ======  =====  =====  =====  ======  ============  =================
base-10              slow    1.687  1.767  2.235  0.548   1.313         0.159
base-10              fast    0.771  0.809  1.144  0.372   0.590         0.061
reduced-10           slow    2.021  2.099  2.288  0.267   1.374         0.172
reduced-10           fast    0.870  0.920  1.061  0.191   0.655         0.071
6a19a6a base         slow    1.686  1.751  2.017  0.331   1.486         0.169
6a19a6a base         fast    0.751  0.797  0.983  0.232   0.685         0.067
6a19a6a reduced      slow    1.540  1.653  1.940  0.400   1.331         0.190
6a19a6a reduced      fast    0.682  0.748  0.899  0.217   0.608         0.078
===================  ======  =====  =====  =====  ======  ============  =================

Every SRAM clock arrives before its read registers at both corners in both new layouts. ``cmd_clk`` spreads over
0.351 ns in the new base layout (0.086 ns in base-10), because of the reset synchronizers in the table above. The
worst slew in the trees is 0.553 ns, at the input of ``clkbuf_leaf_14_cmd_clk``.

The clock report now lists the five latest leaf cells of each tree, with the clock gate above them and the net on
their way from the port whose route runs furthest over its span, so that a detour round the SRAMs shows in every
report. ``make clock-report-negative`` still fails on the open and the late SRAM clock.

Not checked
-----------

No whole sign-off ran on these layouts. The settings were tried on one placement of each revision, the flow's own,
and six of them on the base revision alone. The flow's setup after global-route repair varied from -2.26 to
+0.84 ns between settings that left the tree alike, because the first global route still overflows, so setup was
judged after detailed routing.
