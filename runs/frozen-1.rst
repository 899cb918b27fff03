frozen-1: setup repair rebuilt logic of the frozen netlist
==========================================================

base-7 and reduced-7 are the first layouts of the RTL at commit 093876a (the shared-road pairing and the TABLES flag
of review findings R12 and R13). Both routed with no marker and met timing by the flow's own extraction. The late
change freezes the netlist, buffering and sizing aside, so the sign-off configuration was given a [frozen] table that
holds the layout's ports and logic to the base revision's scanned netlist (``build/layout/base/2_scan.v``), from which
both revisions start. The frozen check failed on reduced-7::

    FAIL  frozen       1 of 2 items passed, 26 s
            fail logic: 80 changes: eta_slot[3].u_crossbar.offset0[4] (its logic differs from remap9877.Y on),
            eta_slot[3].u_crossbar.window[0] (its logic differs from remap9886.Y on), ... and 75 more

The setup repair of the placement stage rebuilt cones of logic (instances named ``remap*``, 224 in the reduced
revision's placed DEF and 46 left in its routed netlist, 48 in the base revision's), which is more than buffering and
sizing. The base revision showed the same moves, so the two revisions no longer shared their logic either. The repair
now runs with ``-skip_pin_swap`` in every stage, which in the present place-and-route tool also stops it from
rebuilding logic (see tools/README.rst). Cloned gates and sizes remain allowed, as the frozen check allows them.

=================================  ==================  ==================  ==================  ==================
figure                             base-7              base-8              reduced-7           reduced-8
=================================  ==================  ==================  ==================  ==================
logic rebuilt by repair            yes                 no                  yes                 no
``remap*`` cells, routed netlist   48                  0                   46                  0
setup slack, flow (ns)             0.948               0.962               1.000               1.023
hold slack, flow (ns)              0.082               0.071               0.085               0.078
cell area (um2)                    643,994             643,992             643,528             644,007
utilization over the L core        43.66%              43.66%              47.76%              47.77%
frozen check                       not run             pass                fail, 80 changes    pass
=================================  ==================  ==================  ==================  ==================

The rebuilt logic gave no timing: both revisions of the second pair have as much setup slack or more. The sign-off's
slack check on base-8 and reduced-8 gave +0.959 and +1.028 ns of setup and +0.063 and +0.053 ns of hold
(``--only slack,electrical,clocks``, all passed). The reduced revision's setup slack is no longer the 0.327 ns of
reduced-6: that layout lost 0.47 ns between the flow's extraction and sign-off on the north-west pair's coincidence
OR tree, and this placement did not.
