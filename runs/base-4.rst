base-4: electrical and port skew at sign-off
============================================

The sign-off checks slack, clocks, electrical, sdc, constrained, placement, macros, grid, routing and antenna
were run on base-4. All passed but electrical::

    fail slew/func/slow_1p08V_125C: 7 pins over; worst eta_slot[3].u_slot.u_window_gate.u_cell/SCE 2.856 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew10291/X 310.7 fF (at most 300)

The test enables of the clock gates are held constant by both modes, so no repair buffered them after the tree
had moved the gates, and repair buffers near their load limit gained wire in routing. Fix: slew, load and fanout
are repaired again after global routing and in the ECO stage on the extracted routes, with scan_en and test_mode
freed for that step and a tenth of each limit in hand (base-5).

base-5 left one capacitance miss, a delay cell that hold repair had put in place of a repair buffer on a 450 um
wire (301.5 fF, at most 300), and failed the port skew of the clocks check::

    fail port_skew/func/slow_1p08V_125C/clk: 0.55764 ns (at most 0.5), eta_slot[2].u_slot.u_sram.read_data[9]$_DFF_P_/CLK at 2.358, mean 1.801

The register that ended chain 6, and so drove ``scan_out[6]``, was an SRAM read register, which the tree delays by
about 0.4 ns to widen the read path. Fix: limits are repaired once more after hold repair, and no chain starts or
ends on a register at the SRAM pins (base-6).

==========  ==========  ==========  ==========  ==========  ==========
run         electrical  clocks      slack       setup       hold
==========  ==========  ==========  ==========  ==========  ==========
base-4      fail        pass        pass        0.897 ns    0.037 ns
base-5      fail        fail        pass        0.995 ns    0.039 ns
base-6      pass        pass        pass        0.974 ns    0.057 ns
reduced-6   pass        pass        pass        0.327 ns    0.048 ns
==========  ==========  ==========  ==========  ==========  ==========

Setup and hold are the sign-off's figures. The kit's DRC and LVS decks passed on the GDS of base-4.
