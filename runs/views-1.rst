views-1: the reduced revision's timing views
============================================

``make check-handoff`` fails on the reduced revision of release 1.1 because its slow-corner views read the worst
output setup slack 13.1 ps below the netlist's timing with the same parasitics, against the 10 ps that the check
allows. This run compared the clock path of that output, pin by pin, in the view writer's session (flow/views.tcl)
and in the hand-off check's netlist timing (checks/handoff_timing.tcl), and then through the view under the check's
top. The layouts, parasitics and sign-off reports are those of release 1.1 (DEF hashes ``f5b565c9`` and
``c34c7f12``), with the sign-off's timing runs ``build/signoff/quick-base`` and ``quick-reduced`` as the hand-off's
report (``HANDOFF_SIGNOFF=build/signoff/quick-%``).

What was compared
-----------------

The worst output is ``trig_data[28]`` (mode ``func``, slow corner, late), launched by
``u_output.trig_data[28]$_DFFE_PP0P_``. The sign-off gives it 2.4064 ns, the netlist timing 2.4065 ns and the view
2.3934 ns. ``make handoff-port-path-reduced PORT='trig_data[28]'`` writes the path pin by pin from both sessions
(handoff/port_path.tcl, which flow/views.tcl sources when ``LAYOUT_VIEW_PATH_PORT`` is set) and sets the two side
by side (handoff/compare_paths.tcl). Three probes were run once, from scripts kept in the build folder only: the
writer's session with a ramp at ``clk`` equal to the slew that the check's top gives the pin, the netlist with the
same ramp in place of the driving cell, and the check's top with the view.

Both sides agree on every setting that could move the clock path:

- Derates. Both read ``set_timing_derate`` 0.95 early and 1.05 late on cells and on nets. A wire delay is 1.105
  times longer on the late side than on the early side in both sessions. The view holds delays without the derate
  (its late table is the writer's late delay divided by 1.05, its early table the early delay divided by 0.95), and
  the check's top applies 1.05 and 0.95 to the view's arcs again.
- Parasitics. Both read the sign-off's slow-corner SPEF of that layout (``hoopoe_cm_slow.spef``, the same file),
  with its ``*C_UNIT`` of 1.12. The ``clk`` port's net reads 0.0470 pF with the root buffer's pin in both.
- Delay calculation. Given the same ramp of 0.0966 ns at ``clk``, the writer and the open timer put the root
  buffer's output at 0.17056 and 0.17050 ns. Every later clock buffer agrees within 0.5 ps.
- Uncertainty and reconvergence. Both time the output against the ideal edge with 0.25 ns of setup uncertainty,
  no reconvergence credit and the same output delay (1.4207 ns, the budget less the reference register's late
  arrival in ``hoopoe_cm_func_slow.sdc``).
- Clock port. Neither sets a load on ``clk``. The netlist's constraints drive it with ``sg13g2_buf_4``. The writer
  leaves the driver out, as it must, since it would count the driver into every arc, and the check's top drives the
  view's pin with the same ``sg13g2_buf_4``.

The clock path
--------------

Late slew and delay in ns at the pins of the reduced revision's path, slow corner, with derates. The first pair of
columns is the hand-off check's netlist timing, the second the view writer's session as flow/views.tcl builds it (a
ramp of 0 at ``clk``), and the third the same session with the 0.0971 ns ramp that the check's top gives the pin.

=====================================  =============  ======  ======  ======  ======  ======  ======
pin                                    cell           slew    delay   slew    delay   slew    delay
=====================================  =============  ======  ======  ======  ======  ======  ======
``clk``                                port           0.0959  0.0678  0.0000  0       0.0971  0
``clkbuf_0_clk/A``                     ``buf_16``     0.0975  0       0.0135  0.0071  0.1106  0.0071
``clkbuf_0_clk/X``                     ``buf_16``     0.0626  0.1575  0.0603  0.1069  0.0636  0.1637
``clkbuf_leaf_0_clk/X``                ``buf_8``      0.1635  0.3320  0.1639  0.3325  0.1639  0.3324
``clkbuf_pin_clk/X``                   ``buf_16``     0.1439  0.3260  0.1442  0.3263  0.1442  0.3263
``clkbuf_2_0__f_clknet_pin_clk/X``     ``buf_16``     0.0705  0.3044  0.0706  0.3043  0.0706  0.3043
``clkbuf_leaf_1_clknet_pin_clk/X``     ``buf_16``     0.1066  0.1766  0.1067  0.1768  0.1067  0.1768
``clkbuf_leaf_7_clknet_pin_clk/X``     ``buf_16``     0.0527  0.1872  0.0527  0.1872  0.0527  0.1872
``clkbuf_5_1_0_clknet_pin_clk/X``      ``buf_8``      0.0364  0.1373  0.0364  0.1372  0.0364  0.1372
``clkbuf_6_7_0_clknet_pin_clk/X``      ``buf_16``     0.0600  0.1266  0.0599  0.1265  0.0599  0.1265
``clkbuf_7_2__f_clknet_pin_clk/X``     ``buf_4``      0.1000  0.2143  0.1001  0.2142  0.1001  0.2142
``clkbuf_leaf_157_clknet_pin_clk/X``   ``buf_4``      0.0833  0.2171  0.0836  0.2171  0.0836  0.2171
register ``CLK``, arrival                             0.0833  2.2475  0.0836  2.1371  0.0836  2.1938
register ``Q``                         ``sdfrbpq_1``  0.1660  0.4481  0.1660  0.4483  0.1660  0.4483
``max_cap26219/X``                     ``buf_2``      1.0790  0.7381  1.0821  0.7411  1.0821  0.7411
``trig_data[28]``, arrival                            0.1363  4.2395  0.1364  4.1320  0.1364  4.1887
=====================================  =============  ======  ======  ======  ======  ======  ======

From ``clkbuf_0_clk/X`` on, each delay is that of the buffer together with the wire to its input. In the netlist
the driving cell's delay (0.0678 ns) already covers the wire from the pin to the root buffer, so that wire shows
no delay of its own.

The view's arc from ``clk`` to ``trig_data[28]`` is tabled against the slew at the pin, from a ramp there. Under the
check's top the pin gets 0.0971 ns of slew and 0.0627 ns of driver delay into the view's lumped 0.0470 pF, and the
arc adds 4.1899 ns, so the output arrives at 4.2526 ns against the netlist's 4.2395 ns. The 13.1 ps divide as follows:

=================================================  ===========  ============
part                                               reduced      base
=================================================  ===========  ============
pin net and root buffer, to ``clkbuf_0_clk/X``     +8.2 ps      +1.6 ps
rest of the clock tree, to the register            +0.7 ps      +0.4 ps
register to port (``max_cap26219/X`` mostly)       +3.0 ps      +2.4 ps
table interpolation and load                       +1.2 ps      +0.2 ps
view against netlist, worst output                 +13.1 ps     +4.7 ps
=================================================  ===========  ============

The base revision's row is the same breakdown for its worst output, ``trig_data[25]``.

Cause
-----

The difference lies at the clock pin. In the reduced revision ``clk`` reaches its root buffer ``clkbuf_0_clk``
about 325 um from the pin (at 1414, 1675 um, with the pin at 1513, 1448 um), through 0.031 pF and 302 ohm at the slow
corner. In the base revision the root buffer stands 22 um from the pin, and the net has 0.0012 pF and 46 ohm. A view
gives the pin as one lumped capacitance and its arcs from a ramp at the pin. A ramp sent through the reduced
revision's wire reaches the root buffer with the wire's own 0.0135 ns of slew added to it (0.1106 ns at the buffer
for 0.0971 ns at the pin) and 7.1 ps later. A ``sg13g2_buf_4`` that drives the real wire in the netlist brings
0.0975 ns of slew to the buffer, and its delay into the lumped pin load is 5.1 ps less than into the wire. The
root buffer is therefore 6.2 ps slower through the view and reached 2.0 ps later, which moves every port of the
reduced revision on ``clk`` by about 8 ps. The open timer gives the same figure as the writer from the same ramp,
so no setting of the delay calculator would change it. ``cmd_clk`` reaches its root buffer 23 um from the pin in
both revisions, and the reduced revision's ports on ``cmd_clk`` stay within 2.6 ps of the netlist at the slow
corner.

The remaining 2 to 3 ps, in both revisions, come from the output's ``max_cap`` buffer, which drives 0.343 pF with
a slew above 1 ns and is timed 2 to 3 ps slower by the writer than by the open timer.

Nothing in the hand-off scripts is set differently between the two sessions, and the cause lies in where the frozen
layout put the root buffer, so no fix was made. Moving the root buffer, or adding one at the pin, changes the
layout. Keeping the driving cell in the writer's session would put the driver's delay into every arc, which the
check's top and the chip then add again.

Check of the hand-off
---------------------

The views were written again by ``make check-handoff`` after flow/views.tcl took its optional path report, and came
out identical in every byte to those before. The GDS of each revision was merged again from the unchanged DEF,
because the merge script of this checkout is newer than the copied GDS. The check gives the same figures as in
release 1.1 (runs/release-1.1.rst). Slacks are in ns, through the view and from the netlist, and the differences are
the largest of the slow corner:

==========================================  =====================  =====================
figure                                      base                   reduced
==========================================  =====================  =====================
func, slow, worst output setup              2.5255 and 2.5265      2.3934 and 2.4065
shift, slow, worst output setup             21.9088 and 21.9099    21.7767 and 21.7898
worst slacks, largest difference            4.94 ps                13.1 ps
single ports, largest difference            4.96 ps                13.09 ps
verdict, release 1.1 (signoff-6)            pass                   fail
verdict, this run                           pass                   fail
==========================================  =====================  =====================

The make ran 21 minutes. Every other item of the check passed on both revisions, pin access with 354 of 354 pins.
The reduced revision's views stay an open item. Not run: a whole sign-off, the sign-off's own timing again (its
reports of build/signoff/quick-base and quick-reduced were used as they stood), and the check on other layouts than
those of release 1.1.
