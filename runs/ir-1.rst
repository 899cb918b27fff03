ir-1: the cause of release 1.3's static drop
=============================================

The sign-off's static drop rose from 0.044% (base) and 0.066% (reduced) in signoff-7, on release 1.1's layouts with
ECO 1, to 0.123% and 0.121% in signoff-8, on release 1.3, although the workload power fell from 29.6 mW to 20.0 and
20.5 mW and the grid script was not changed. This run read the files that the sign-off's ``ir`` and ``power`` checks
left in both runs: ``ir/NET.voltage.csv`` (the voltage at each cell's supply terminal), ``ir/NET.current.csv`` (the
current in each grid segment and via), the solver's logs and scripts ``ir/NET.log`` and ``ir/NET.tcl``, and
``power/instances.tsv``. ``make ir-worst`` lists the worst span of Metal1 rail of each net, between the via stacks
that feed it, with the power drawn on it. It ran on signoff-8 as it stands and on signoff-7 with ``GRID_SIGNOFF``
naming that run's folders ``hoopoe_cm-base-eco1`` and ``hoopoe_cm-reduced-eco1``. No layout and no sign-off check
was run.

Cause
-----

The worst drop of release 1.3 lies on VSS, at three ``sg13g2_buf_16`` of the clock trunk, the split buffers
``clkbuf_split_clk_channel``, ``clkbuf_split_clk_west`` and ``clkbuf_split_clk_north_west``. They draw 40.0, 32.2 and
25.5 uW (97.8 uW, about 81 uA) and stand side by side on the VSS rail at y = 1,451.52 um, between x = 1,485 and 1,498
um. That is the east end of the gap between the pair's SRAMs, against the notch's west edge, where the ``clk`` pin
enters and the trunk script places every split buffer at the pin buffer's centre. The legalizer then packs them
round that point, on the two rows that share one VSS rail.

The VSS straps stand 50.4 um west of the VDD straps. Above the notch's south edge the last VSS strap is at
x = 1,444.8 um, and the next one (1,545.6 um) ends at the notch, so the VSS rails from 1,444.8 um to the core's edge
at 1,503.84 um are fed from their west end alone, over 59 um. The VDD strap at 1,495.2 um crosses the same rails, so
the same buffers see 0.548 mV on VDD. The 81.5 uA that the rail brings from the east reach the via stack at
1,444.8 um, where 66.4 uA go up to TopMetal1 and 15.1 uA run on west to the next strap. The stack (Via1 to TopVia1)
takes 0.597 mV and the 41 to 53 um of 0.44 um Metal1 the other 0.883 mV. Release 1.2 had no large load on such an
end-fed span. Its worst spans held one or two clock or fanout buffers, 74 to 107 uW on spans fed from both ends, and
the south leg's end-fed VSS rails at x = 2,956.8 to 3,016.5 um carried 28 to 34 uW and dropped 0.51 to 0.65 mV.

The VDD rise has the same kind of cause without the end feed. The trunk script places the SRAM taps of a region at
its driver, so ``clkbuf_region_clk_channel_east`` (``buf_16``, 37.1 uW) and the taps of ``phi_slot[2]``, ``eta_slot[2]``
and ``eta_slot[1]`` (``buf_8``, 22.9, 26.7 and 16.4 uW) stand within 10 um of each other at x = 1,927 to 1,937 um on the
VDD rail at y = 464.94 um. They put 103 uW on one span between the straps at 1,898.4 and 1,999.2 um. In the reduced
revision the same driver and two taps put 84.5 uW on one span.

The clock distribution thus gathers its largest buffers, which switch on every edge, in a few places. Everywhere else
the lower power lowered the drop. The average drop fell by 36 to 37% on both rails of both revisions.

Candidates ruled out
--------------------

- The sign-off's sources and settings. ``ir/VDD.tcl`` and ``ir/VSS.tcl`` of both runs differ only in the run folder
  and the list of instance powers. Both feed each net over its 30 TopMetal1 straps, with the same layer and via
  resistances.
- The grid's geometry. The special wiring of VDD and VSS in ``8_final.def`` is the same shape for shape in both
  releases: 8,568 wires and 46,283 vias in the base revision, 7,576 and 41,483 in the reduced one.
- The trunk on Metal4 and Metal5. Since the grid is unchanged, the trunk took no strap and no via from it.
- The new clock gates. The 81 ``sg13g2_slgcp_1`` draw at most 6.6 uW each, and the worst drop at any gate of the base
  revision is 0.319 mV on VDD and 0.259 mV on VSS, below the worst spans.

Before and after
----------------

Worst drop of each rail, and the span of rail under it: its power, and whether vias feed it from both ends.

==============  =========================================  =========================================
rail            release 1.2 (signoff-7)                    release 1.3 (signoff-8)
==============  =========================================  =========================================
base VDD        0.505 mV, 83.0 uW, both ends               0.798 mV, 103.2 uW, both ends
base VSS        0.525 mV, 75.3 uW, both ends               1.480 mV, 97.8 uW, west end only
reduced VDD     0.506 mV, 74.3 uW, both ends               0.627 mV, 84.5 uW, both ends
reduced VSS     0.794 mV, 107.4 uW, both ends              1.455 mV, 96.3 uW, west end only
==============  =========================================  =========================================

The largest loads of those spans were, in release 1.2, ``_28846_`` (``buf_4``, 23.4 uW) with ``fanout26911``
(``buf_2``, 22.1 uW) for base VDD, ``clkbuf_5_2_0_clknet_pin_clk`` (``buf_16``, 33.8 uW) for base VSS,
``clkbuf_5_5_0_clknet_pin_clk`` (``buf_16``, 62.8 uW) for reduced VDD and ``clkbuf_3_1__f_clknet_pin_clk`` (``buf_16``,
94.8 uW) for reduced VSS. In release 1.3 they are the three split buffers on VSS and the channel-east driver with its
taps on VDD, in both revisions.

====================================  ========  ========  ===========  ===========
figure, from ``ir/NET.log``           1.2 base  1.3 base  1.2 reduced  1.3 reduced
====================================  ========  ========  ===========  ===========
power, mW                             29.6      20.0      29.6         20.5
average drop on VDD, mV               0.080     0.050     0.087        0.056
average drop on VSS, mV               0.080     0.050     0.086        0.055
worst drop on VDD, mV                 0.505     0.798     0.506        0.627
worst drop on VSS, mV                 0.525     1.480     0.794        1.455
largest segment current on VDD, uA    46.2      60.8      57.4         60.1
largest segment current on VSS, uA    52.6      81.5      68.7         80.2
====================================  ========  ========  ===========  ===========

Report lines
------------

``make ir-worst`` on signoff-8, base revision::

   ir worst: VSS: worst drop 1.480 mV at clkbuf_split_clk_west
   1.480 mV  clkbuf_split_clk_west (sg13g2_buf_16, 32.2 uW) at (1492.08, 1451.91), rail y 1451.52 from x 1444.80 to 1503.58, fed at x 1444.80 (66.4 uA), 97.8 uW on that span, most in clkbuf_split_clk_channel 40.0, clkbuf_split_clk_west 32.2, clkbuf_split_clk_north_west 25.5
   ir worst: VDD: worst drop 0.798 mV at clkbuf_tap_phi_slot_2
   0.798 mV  clkbuf_tap_phi_slot_2 (sg13g2_buf_8, 22.9 uW) at (1928.60, 464.49), rail y 464.94 from x 1898.40 to 1999.20, fed at x 1898.40 (44.0 uA) and x 1999.20 (25.1 uA), 103.2 uW on that span, most in clkbuf_region_clk_channel_east 37.1, clkbuf_tap_eta_slot_2 26.7, clkbuf_tap_phi_slot_2 22.9

The same on signoff-7, reduced revision::

   ir worst: VSS: worst drop 0.794 mV at rebuffer31066
   0.794 mV  rebuffer31066 (sg13g2_inv_4, 0.1 uW) at (1267.18, 733.61), rail y 733.32 from x 1243.20 to 1344.00, fed at x 1243.20 (68.7 uA) and x 1344.00 (27.9 uA), 107.4 uW on that span, most in clkbuf_3_1__f_clknet_pin_clk 94.8, clkbuf_leaf_136_clknet_pin_clk 9.2, eta_slot[3].u_crossbar.window[29]$_DFF_P_ 1.8

The segments at the stack under the split buffers, from ``ir/VSS.current.csv`` of signoff-8's base revision, and
the solver's own figures::

   Metal1,1444.8000,1451.5200,Metal1,1448.6400,1451.5200,8.148e-05
   Metal5,1444.8000,1451.5200,TopMetal1,1444.8000,1451.5200,6.637e-05
   Metal1,1440.9600,1451.5200,Metal1,1444.8000,1451.5200,1.511e-05
   Worstcase IR drop: 1.48e-03 V
   Maximum current    : 8.15e-05 A

Grid
----

The grid shows no fault. Its worst drop is 1.480 mV against the 24 mV of the specification's 2%, and its largest
current is 19% of the Metal1 limit (runs/grid-current-1.rst), so flow/pdn.tcl is not changed. The end-fed 59 um of
VSS rail at the east end of each leg follows from the straps' pitch and offset and was there in release 1.2. If the
clock work of release 1.4 moves the split buffers, putting them on different VSS rails or west of x = 1,444.8 um would
share their current among feeds. That was not laid out or measured.

Not checked
-----------

- The figures are the sign-off's static solution at the workload's mean power. Dynamic drop was not analysed.
- The sign-off holds every TopMetal1 strap at the supply over its whole length, so the drop in the straps and in the
  chip's TopMetal2 is not part of these figures.
- No layout was changed, so the effect of moving the split buffers or the taps is an expectation only.

Release 1.4
-----------

The layouts of release 1.4 (commit c73e6e4, the same as signoff-9 builds) keep the split buffers where they were,
since the trunk is unchanged. ``make ir-worst`` on the dev sign-off of those layouts gives the same cause on VSS in
both revisions, and on VDD the SRAM taps of the channel's east region::

   ir worst: VSS: worst drop 1.441 mV at clkbuf_split_clk_west                                   (base)
   1.441 mV  clkbuf_split_clk_west (sg13g2_buf_16, 30.8 uW) at (1492.08, 1451.91), rail y 1451.52 from x 1444.80
     to 1503.58, fed at x 1444.80 (63.5 uA), 93.7 uW on that span
   ir worst: VSS: worst drop 1.439 mV at clkbuf_split_clk_west                                   (reduced)
   ir worst: VDD: worst drop 0.766 mV at clkbuf_tap_phi_slot_2                                   (base)
   ir worst: VDD: worst drop 0.604 mV at clkbuf_tap_phi_slot_2                                   (reduced)

The drops are 0.120% of the supply on both revisions, and the grid current check passes with a largest ratio of
0.194 (runs/grid-current-1.rst, ``make grid-current``). The buffers were not moved, for the reason given under Grid.
