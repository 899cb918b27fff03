trunk-rule-1: the trunk's rule on the routed wires
==================================================

The specification of release 1.3 said that the clock trunk is routed with a non-default rule of twice the width and
spacing. The sign-off holds clock nets to the LEF spacing alone, so the claim rested on the flow's
``create_ndr -width *2 -spacing *2`` in ``flow/clock_trunk.tcl``. This run measured it on the routed databases of
release 1.3 (``build/layout/{base,reduced}/8_final.odb``, DEF hashes ``2c4897e2`` and ``6e035105``, the layouts that
signoff-8 signed off). Nothing was laid out again, so the rows of runs/runs.csv repeat signoff-8's figures.

What the rule asks
------------------

The rule is read from each database. Both revisions carry the same values, and 20 nets carry it in each.

==========  ========  ==========  ============  ==============
layer       width um  spacing um  LEF width um  LEF spacing um
==========  ========  ==========  ============  ==============
Metal1      0.320     0.360       0.160         0.180
Metal2      0.400     0.420       0.200         0.210
Metal3      0.400     0.420       0.200         0.210
Metal4      0.400     0.420       0.200         0.210
Metal5      0.400     0.420       0.200         0.210
TopMetal1   3.280     3.280       1.640         1.640
TopMetal2   4.000     4.000       2.000         2.000
==========  ========  ==========  ============  ==============

The rule names no via. The trunk has no shape on TopMetal1 or TopMetal2.

What the router reports
-----------------------

The route and ECO logs hold two lines on the rules (tools/logs/trunk_taper.txt). One gives the wire of nets with a
non-default rule that the router wrote as a taper near pins (116 and 86 um after routing), and the other the part of
it that could not keep the rule away from pins (11.5 um of 8 nets, and 9.5 um of 6 nets). Both count the trunk's
rule together with the tree builder's ``CTS_NDR_0``, which 24 and 21 tree nets carry. They name no net, layer or
place, and they say nothing of vias or of spacing, so they cannot show the rule held. The router takes only the
kit's own vias (tools/README.rst).

What was measured
-----------------

``make check-trunk-rule`` (checks/trunk_rule.tcl, commit 0cbfbd8) finds the nets by their rule and takes every
shape of their routes on the rule's layers: each wire segment, patch and the metal of each via. A shape's width is
the lesser side of its box, unless wider wires or pins of its own net cover it whole, as they cover the metal of a
via on a wide wire. Its spacing is the least distance, corners included, to any shape of another net on the layer:
routed wires and vias (the other trunk nets among them), special wiring, pins and obstructions of cells and SRAMs,
block pins and the block's obstructions. Each run took about 5 s.

======================================  ===================  ===================
figure                                  base                 reduced
======================================  ===================  ===================
nets with the rule                      20                   20
routed length of those nets             10,658 um            9,907 um
shapes on the rule's layers             881                  802
shapes more than 4 um from pins         324                  249
least width there, Metal4 / Metal5      0.400 / 0.400 um     0.400 / 0.400 um
least spacing there, Metal4 / Metal5    0.420 / 0.420 um     0.420 / 0.420 um
shapes under the width at pins          346                  407
shapes under the spacing at pins        56                   88
wires at 0.20 um at pins                34, 35.1 um          67, 39.3 um
longest of them                         2.09 um              2.09 um
furthest shortfall from its pin         3.01 um              3.01 um
======================================  ===================  ===================

The least spacing beyond the pins is exactly the rule's. It lies on Metal4 from ``clknet_split_clk_channel`` at
(1505.76, 1046.65) in the base revision and (1505.68, 1040.98) in the reduced one to the ``VSS`` pin of the SRAM of
``eta_slot[1]``, and on Metal5 from ``clknet_tap_phi_slot_3`` at (1105.44, 1144.37) and (1105.62, 1145.63) to a
signal wire. At the pins the least figures are these:

=======  ===================================  ===================================
layer    base: least width, least spacing     reduced: least width, least spacing
=======  ===================================  ===================================
Metal1   covered by the pin, 0.200 um         covered by the pin, 0.200 um
Metal2   0.200 um, 0.245 um                   0.200 um, 0.245 um
Metal3   0.200 um, 0.215 um                   0.200 um, 0.215 um
Metal4   0.200 um, 0.275 um                   0.200 um, 0.275 um
Metal5   0.400 um, 0.475 um                   0.400 um, 0.530 um
=======  ===================================  ===================================

Some lines of the base report::

   clknet_tap_phi_slot_0 Metal4 wire at (1031.04, 200.87) is 0.200 um wide and 2.090 um long, under the rule's
     0.400 um, 3.010 um from its pins
   clknet_tap_phi_slot_2 Metal3 via Via3_XY at (2619.36, 199.92) is 0.215 um from wire of net30976 at
     (2617.55, 199.50), under the rule's 0.420 um, 1.125 um from its pins
   clknet_split_clk_north_west Metal1 via Via1_XY at (1169.76, 1291.08) is 0.200 um from obstruction of
     clkbuf_trunk_clk_north_west (sg13g2_buf_2) at (1169.34, 1290.83), under the rule's 0.360 um, 0.000 um from
     its pins
   trunk: base, 20 nets of clock_trunk, 881 shapes; beyond 4.000 um of their pins least wire width 0.400 um and
     least spacing 0.420 um; within it 346 shapes under the width and 56 under the spacing, least 0.200 and
     0.200 um; 0 faults

Cause and correction
--------------------

The rule holds along every wire of the trunk, but not at its pins. Each of the 51 pins of the trunk nets is
reached by a stack of the kit's single-cut vias from its own layer (Metal1 at a cell, Metal2 at an SRAM) to Metal4
or Metal5, whose metal is 0.20 to 0.29 um, and the router draws the last 0.2 to 2.1 um before a pin at 0.20 um.
The worst case is the Metal4 wire that leaves each SRAM's ``A_CLK`` pin at the macro's edge. These shapes keep the
LEF spacing only. Their spacing shortfalls are to the obstructions and power pins of the pin's own cell on Metal1
(0.355 um against 0.36 um at most pins), to SRAM obstructions, and to other nets' wires and vias on Metal2 to
Metal4. Every figure at the pins is at or above the LEF's own width and spacing, which the sign-off's DRC holds.

The layout was not changed. The specification (Clock tree, Trunk rule) now states what the wires hold, with the
rule per layer and a zone of 4 um round each pin of a trunk net, a little over the 3.01 um of the furthest
shortfall. ``make check-trunk-rule`` lists every shortfall inside that zone in its report
(``build/checks/trunk/REVISION.rpt``, 402 and 495 shortfalls) and fails on any beyond it. It joined the project's own
checks. The integration notes did not repeat the claim.

``make check-trunk-rule-negative`` failed the check as it must on three scratch copies of the base database and on
a missing one. The longest trunk wire, 763 um of ``clknet_split_clk_west`` on Metal5, was written again at 0.20 um,
and the check named it and the via at its far end. A 20 um wire of a new net was put 0.32 um beside it, and the
check named that. With the rule taken off every net it failed on finding no trunk net, and without a database
on the missing file. The negative run took 11 s.

==========================================  ==========================  =================================
statement                                   specification of 1.3        measured (trunk-rule-1)
==========================================  ==========================  =================================
width of the trunk's wires                  twice the LEF's             0.40 um beyond 4 um of the pins,
                                                                        0.20 um over up to 2.1 um at them
vias of the trunk                           not stated                  the kit's single-cut vias
spacing to other shapes                     twice the LEF's             at least 0.42 um beyond 4 um of
                                                                        the pins, 0.20 um at the least
                                                                        at them
==========================================  ==========================  =================================

Not checked
-----------

The cut layers were not measured, because the rule sets none and the trunk's vias are the kit's own. Spacing is
measured as the plain distance between shapes, without the LEF's spacing tables by width and run length, and
within a net (notches) it is not measured. The tree builder's rule ``CTS_NDR_0``, which widens the spacing of 24
and 21 tree nets, was not checked. The 4 um zone is chosen from this run's shapes and is not a setting of the
router, so a later route may need it revised. No whole sign-off was run, and the trunk's resistance and
capacitance at the pins were not compared with the flow's extraction.
