base-6: the sign-off checks on both outlines
============================================

base-6 and reduced-6 are the layouts of the present flow on the present netlist: 3026.88 x 1897.56 um, the
reduced south edge at 120.96 um. Both routed with no marker, and the floorplan, scan and kept-pin checks pass::

    utilization: 43.60% of the L core (4225856 um2), 641496 um2 of cells, 1200819 um2 of macros; planned 43.55%
    utilization: 47.65% of the L core (3862047 um2), 639585 um2 of cells, 1200819 um2 of macros; planned 47.65%
    kept pins: 289 identical, 65 south pins moved by 120.96 um

The sign-off command was run on them check by check, not as a whole:

==========================================  ==============================  ==============================
checks                                      base-6                          reduced-6
==========================================  ==============================  ==============================
slack, clocks, electrical                   pass, setup 0.974, hold 0.057   pass, setup 0.327, hold 0.048
power, ir                                   pass, 29.2 mW, drop 0.048%      not run
placement, macros, grid, routing, antenna   pass on base-4                  pass
sdc, constrained                            pass on base-4                  pass
drc, lvs                                    see below                       not run
==========================================  ==============================  ==============================

The reduced outline loses 0.47 ns of setup slack at sign-off against the flow's own extraction (0.796 ns), on the
coincidence logic of the north-west pair, whose OR tree gathers the read data from the whole 784 um pin edge of
its SRAM::

    2  346.0471    0.4418    0.3018    2.7423 v load_slew9948/X (sg13g2_buf_4)
    1  104.2580    1.3803    1.6535    4.3958 ^ _21977_/Y (sg13g2_a22oi_1)
    1  109.5924    2.0069    2.1716    6.5674 v _21979_/Y (sg13g2_nand4_1)
                                        0.3272   slack (MET)

The IR drop is fed over the block's TopMetal1 pins with ideal supplies, as the sign-off does for a block.

The kit's decks ran on the GDS of base-4, whose layout differs from base-6 only by the limit repairs and the chain
ends. Both passed, LVS with the SRAMs compared at their pins and DRC with the extra rules (77 minutes); density
was not checked, and the decks were not run on base-6 or reduced-6. The equivalence check of the placed netlist and the scan shift of every chain on both
routed netlists pass.
