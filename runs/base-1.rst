base-1: first routed base layout
================================

The first synthesized netlist (483,024 um2 of cells) was laid out on an outline of 3086.40 x 1927.80 um, sized
for 43.6% with a sixth of growth over the scanned netlist and 40,000 um2 of delay cells at the SRAM inputs.
It routed with no marker from the router and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The routed layout held 641,628 um2 of cells, 12.2% over the scanned netlist (572,075 um2), hold repair at the
SRAM inputs included. The outline had been sized for 10.6% more cell area than it carries.

============================  =============  ===============
                              planned        routed
============================  =============  ===============
cell area                     709,328 um2    641,628 um2
utilization of the L          43.62%         42.07%
============================  =============  ===============

Fix: the growth over the scanned netlist is taken as measured, and the outline was derived again (3025.92 x
1897.56 um, base-2).

The worst setup and hold slacks read -4.10 ns and -0.26 ns, both on ``scan_out[7]``, which the functional
constraints then timed on ``clk`` while chain 7 runs on ``cmd_clk``. The other paths met setup by 0.85 ns after
extraction. The synchronizer input of ``cmd_rst_n`` was also an unconstrained endpoint. Both were corrected in the
constraints before base-2.

An earlier trial of the router with the notch pins on the notch edge itself gave one marker for each of the 54
pins, the router taking the notch for an obstruction. The notch pins stand 0.21 um (Metal3 spacing) inside the
edge since then, and the router reports no marker there.
