clock-tree-4: the early branches of clk
=======================================

Release 1.3 missed the bound of 0.20 ns on the ``clk`` spread at the slow corner, with 0.255 ns (base) and 0.328 ns
(reduced) in signoff-8. The four balance changes of runs/clock-tree-3.rst acted on whole groups and sibling branches.
This record reads the earliest and latest registers of each revision first, then gives three attempts that act at
the early branches themselves, and the one kept. Times are in ns, rising arrivals at the register clock pins without
derates, at the slow corner unless named, from ``make clock-report`` (checks/clock_tree.tcl) with the sign-off's own
parasitics (``signoff run --only parasitics``).

Before: release 1.3
-------------------

``make clock-report`` now lists the three earliest and three latest registers of each clock with the region driver
above them, the buffers between and the nearest clock gate. Run on release 1.3's layouts and the sign-off's
parasitics of signoff-8 (``/var/cache`` copies of that build), it fails both on the new bound, as it must:

::

    FAIL: clk spread 0.255 ns at the slow corner, over its bound of 0.20 ns
    FAIL: clk spread 0.328 ns at the slow corner, over its bound of 0.20 ns

===========  ======  =================================================  ============  ============================  =======  ===================
revision     end     registers                                          ns            region driver                 buffers  gate
===========  ======  =================================================  ============  ============================  =======  ===================
base         early   ``u_declustering.ready``, ``u_sorter.step[0]``,    1.530         ``clkbuf_region_clk_west``    5        none
                     ``u_declustering.step[5]`` at (463 to 510, 147)
base         late    ``u_framer.confirm_delayed[358]``, ``[370]``,      1.784, 1.785  ``..._clk_channel_west``      5        ``u_framer``
                     ``[379]`` at (350 to 409, 843 to 866)                                                                   confirm gate
reduced      early   ``phi_slot[1].u_slot.data_beat[0]``,               1.549         ``..._clk_channel_east``      5        none
                     ``pivot0_q``, ``pivot1_q`` at (1,429 to 1,448,
                     355 to 367)
reduced      late    ``phi_slot[0].u_crossbar.offset1[2]``,             1.876         ``..._clk_channel_west``      6        ``phi_slot[0]``
                     ``offset0[4]``, ``offset0[5]`` at (1,365, 461                                                           crossbar offset
                     to 488)                                                                                                 gate
===========  ======  =================================================  ============  ============================  =======  ===================

In both revisions the earliest registers are free ones, below no gate, on one branch of a region, and the latest
sit behind a gate. The regions differ: on the base revision the early branch is in the west region, at the south
edge west of row S, and on the reduced revision it is in the channel's east region, just east of the split. So the
cause is the same kind, a free branch that the balance leaves where the tree builder put it, but not the same
branch, and a fix by name would have missed one of them.

The balance of release 1.3 aims the latest register of each branch and group at the latest of its clock. A branch
whose registers spread widely keeps its earliest ones early, and the balance never looked at them.

Parasitics
~~~~~~~~~~

The ECO stage balanced on the flow's extraction. Measured on release 1.3's routed layouts, it puts the registers
earlier than the sign-off's extraction, which takes the capacitance at 1.12 times nominal at the slow corner (the
sign-off notes that the kit's pattern rules are nominal only). With that factor applied to the flow's extraction,
the two agree within 5 ps on the mean:

==================================  ==================  ==================
parasitics                          base: mean, spread  reduced: mean, spread
==================================  ==================  ==================
flow's extraction                   1.615, 0.265        1.730, 0.325
flow's extraction, C x 1.12         1.658, 0.259        1.777, 0.323
sign-off's                          1.662, 0.255        1.776, 0.328
==================================  ==================  ==================

Attempts
--------

Each was laid out from release 1.3's placement (stage 3) to the final database with 4 threads and judged with the
sign-off's parasitics.

1. **Early branches lifted.** After the existing steps, from each region driver down, a branch whose earliest
   register lies more than 0.15 ns before the latest of its clock is delayed at its root as far as its own latest
   register allows: first by a slower size, then by a balancing buffer ahead of it, sized so that it overshoots the
   latest arrival by at most 10 ps. A branch with no room is searched below in the same way, so the delay goes in at
   the highest node that holds only early registers. The branch is found by its measured arrival, not by name. This
   runs after the tree on placement estimates and again in the ECO stage on the flow's extraction.
2. **Attempt 1, balanced on the sign-off's capacitance.** The ECO stage's balance reads a copy of the extracted
   parasitics with the capacitance unit scaled by 1.12, so that it sees the arrivals that the sign-off will see;
   repair and timing then read the extraction itself.
3. **Attempt 2 by sizes after the tree.** After the tree the lift may only resize, so that every added buffer comes
   in the ECO stage, on extracted wires.

==============================  ============  ============  ============  ============
attempt, ``clk`` spread         base slow     base fast     reduced slow  reduced fast
==============================  ============  ============  ============  ============
release 1.3 (signoff-8)         0.255         0.153         0.328         0.141
1 early branches lifted         0.182         0.108         0.172         0.116
2 and on sign-off capacitance   0.155         0.109         0.166         0.114
3 and by sizes after the tree   0.167         0.111         0.189         0.130
==============================  ============  ============  ============  ============

Attempt 2 was also run through the sign-off's parasitics, electrical, slack, corners, power, exceptions,
constrained, clocks and sdc checks (``signoff run --only``, one revision at a time): all passed,
with setup +1.586 / +1.712 ns, hold +0.087 / +0.077 ns, workload power 20.205 / 20.621 mW and clock power 5.782 /
6.098 mW, within 3.3% and 2.7% of release 1.3's 5.60 / 5.94 mW.

On the base revision attempt 1 added 18 balancing buffers after the tree and 16 in the ECO stage on ``clk``, and 16
on ``cmd_clk`` there. It took the spread under the bound but left 0.03 ns, since the ECO stage's balance saw the
registers about 0.05 ns earlier than the sign-off does. Attempt 2 added the same 18 after the tree and 14 in the ECO
stage, none on ``cmd_clk``. Attempt 3 resized 32 branches after the tree and left 28 buffers to the ECO stage, where
the routes had been drawn for the tree without them, and came out worse on both revisions. The sign-off checks above
were not run on attempts 1 and 3, and their setup and hold after the ECO stage were not kept. Attempt 2 was kept
(commit 431b5b1).

Another way, the free registers of a region built as subtrees whose target latency equals the gated groups', was
not tried: attempt 2 met the bound on both revisions with room, and it would change the tree builder's input rather
than the balance.

After: this release
-------------------

Both revisions were laid out again with attempt 2 and this release's routing changes (runs/strip-1.rst), at commit
c73e6e4. The base revision came out identical to attempt 2's layout. ``make clock-report``:

::

    clock: base slow, clk 1.626 to 1.782 ns (spread 0.155, mean 1.717), cmd_clk spread 0.079 ns, 8 of 8 SRAM
      clocks at least 0.10 ns before their earliest read register (least margin 0.916 ns), worst tree slew 0.181 ns,
      0 clock nets round the SRAM stack, 0 faults
    clock: reduced slow, clk 1.734 to 1.891 ns (spread 0.158, mean 1.827), cmd_clk spread 0.018 ns, 8 of 8 SRAM
      clocks at least 0.10 ns before their earliest read register (least margin 1.056 ns), worst tree slew 0.221 ns,
      0 clock nets round the SRAM stack, 0 faults
    CLOCK REPORT PASS: base reduced at slow fast

===========  ======  =================================================  ============  ============================  =======  ===================
revision     end     registers                                          ns            region driver                 buffers  gate
===========  ======  =================================================  ============  ============================  =======  ===================
base         early   ``eta_slot[3].u_slot.u_sram.read_data[35]``,       1.626, 1.628  ``..._clk_north_west``        3        ``eta_slot[3]``
                     ``[34]``, ``[36]`` at (1,167 to 1,188, 1,682                                                            read gate
                     to 1,686)
base         late    ``phi_slot[1].u_slot.u_sram.read_data[45]``,       1.781, 1.782  ``..._clk_channel_east``      5        ``phi_slot[1]``
                     ``[46]``, ``[47]`` at (2,008 to 2,034, 204 to                                                           read gate
                     212)
reduced      early   ``eta_slot[3].u_slot.window_q[24]``, ``[25]``,     1.734, 1.743  ``..._clk_north_west``        3        ``eta_slot[3]``
                     ``[35]`` at (1,017 to 1,306, 1,194 to 1,667)                                                            window gate
reduced      late    ``u_framer.pivot_frame[243]``, ``[232]``,          1.891         ``..._clk_west``              5        ``u_framer`` pivot
                     ``pivot_delayed[232]`` at (196 to 213, 673 to                                                           gate
                     737)
===========  ======  =================================================  ============  ============================  =======  ===================

The earliest registers are no longer on a free branch: they are gated registers of the north-west gap's region,
whose leg goes straight from the pin buffer, 0.16 ns before the latest. The release 1.3 branches named above no
longer appear among the three earliest.

============================================  ==============  ==============  ==============  ==============
figure                                        base 1.3        base 1.4        reduced 1.3     reduced 1.4
============================================  ==============  ==============  ==============  ==============
``clk`` spread, slow                          0.255           0.155           0.328           0.158
``clk`` spread, fast                          0.153           0.109           0.141           0.123
``clk`` insertion delay, mean, slow           1.662           1.717           1.776           1.827
``cmd_clk`` spread, slow                      0.073           0.079           0.027           0.018
least SRAM margin, slow                       0.828           0.916           1.074           1.056
least SRAM margin, fast                       0.348           0.379           0.453           0.435
worst slew inside the trees, slow             0.185           0.181           0.192           0.221
``clk`` tree buffers                          1,134           1,166           1,240           1,275
levels of ``clk``, clock gates counted        11              11              12              13
============================================  ==============  ==============  ==============  ==============

The lift costs 0.05 ns of mean insertion delay, and 32 and 35 buffers of ``clk``. The clock power of this release's
sign-off is in runs/release-1.4.rst.

Negative run
------------

``make clock-report-negative`` gains a fourth fault: in a copy of the base revision the first register of ``clk``
by name is put behind two delay cells. The check fails on it, as it must (``eta_slot[0].u_crossbar.offset0[0]``):

::

    FAIL: clk spread 1.259 ns at the slow corner, over its bound of 0.20 ns
    CLOCK NEGATIVE PASS: the check failed on eta_slot[0].u_slot.u_sram.u_macro with its clock open, made late and
      brought within 0.10 ns of its readers, and on the spread of clk with
      eta_slot[0].u_crossbar.offset0[0]$_DFF_P_/CLK behind delay cells

Not done, and left
------------------

- The factor of 1.12 is the sign-off's slow-corner capacitance factor, applied to the flow's nominal extraction. It
  is not applied to resistance, and the wide trunk's resistance still differs (runs/clock-tree-3.rst); the
  agreement above is on release 1.3's layouts.
- The fast corner is not balanced on its own. Its spread follows the slow one (0.109 / 0.123 ns).
- Attempts 1 and 3 were laid out on the placement of release 1.3 without this release's routing changes. Each
  figure is from one draw.
