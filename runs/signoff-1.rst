signoff-1: first whole sign-off, on base-4
==========================================

The whole sign-off ran once on the routed base-4 layout (synthesis of RTL commit 13751f6, with the flow
scripts that 79527f8 then committed), in both modes, with the decks' extra rules included. It took 79 minutes on 6 cores, 55 of them in DRC. Every check
passed except these, and the pending rows then in force, which described an unrouted design and so failed as stale::

    OPEN  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 7 pins over; worst eta_slot[3].u_slot.u_window_gate.u_cell/SCE 2.856 ns (at most 2.507)
      fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew10291/X 310.7 fF (at most 300)
      (the same two in mode shift)
    OPEN  record       runs/signoff.csv has no row for hoopoe_cm
    FAIL  drc          3 of 4 items passed, 4764 s   (only the stale pending row)
    FAIL  lvs          10 of 11 items passed         (only the stale pending row)
    figures: synth_cells=25877 core_area_um2=5.6618e+06 cell_area_um2=6.4431e+05 power_mw=29.153
             setup_slack_ns=0.8966 hold_slack_ns=0.036507 bench_latency_cycles=18 bench_cycles_per_frame=3

The mutant draw passed its bars, with six survivors that now have tests of their own (slot allocator withheld pivot
bit, a window clock gate, two cluster-rank bits, the mask hold counter and the allocator's ready flag).

The electrical misses are the clock gates' test enables, which both modes hold constant, so no repair buffered them,
and a few repair buffers that gained wire in routing. base-4.rst gives the fix. The pending list was then cut to the
record row, and the extra rules were left out of later whole runs, as at a release, because they ran clean here.
