eco1-1: ECO 1, the overflow report, in metal on both routed revisions
=====================================================================

ECO 1 adds RUN bit 1, ``overflow_report`` (:doc:`../doc/interface`), to the routed layouts of release 1.1 without a
new cell. ``flow/eco1.tcl`` ran on ``build/layout/base`` and ``build/layout/reduced`` of release 1.1, whose DEF
hashes equal those that release 1.1's sign-off recorded (``eco/start.sha256``), and wrote ``base-eco1`` and
``reduced-eco1``. The figures below come from the layouts of commit 7a83691, which a rerun gives again byte for byte
(DEF hashes 849f6f38 and 6350aba7), and from the sign-off runs named in each table.

Netlist change
--------------

The patched RTL, synthesized as release 1.1 was, has 25,711 cells against 25,706 and 6,193 registers against 6,192.
``make eco-diff`` compares every register's input cone, by the registers and ports that reach it::

   only in new: ['u_config.u_registers.overflow_report']
   changed cone: u_output.rdo_data[30] new inputs ['u_config.u_registers.overflow_report', 'u_sorter.crossing_flags_out[0]', 'u_sorter.crossing_flags_out[1]'] lost []
   changed cone: u_output.rdo_data[31] new inputs ['u_config.u_registers.overflow_report', 'u_sorter.crossing_flags_out[0]', 'u_sorter.crossing_flags_out[1]', 'u_sorter.trigger_word[30]'] lost []
   changed cone: u_output.trig_data[30] new inputs [...the same as rdo_data[30]...]
   changed cone: u_output.trig_data[31] new inputs [...the same as rdo_data[31]...]

Every other register keeps its cone. In the routed netlists the four output registers take the sorter's bits 30 and
31 on one pin each of an ``a22oi`` (their hold multiplexer), so the stage replaces those four connections with the
new bit 30 and parity nets. The run register holds through an ``a22oi`` whose other pin of the hold term is the
inverted write strobe (``_18549_`` in both revisions), which the new register's multiplexer takes as its select.

Spares used
-----------

=========================  ==============  ========================  ========================  ==================================
spare                      cell            base-eco1, um             reduced-eco1, um          function
=========================  ==============  ========================  ========================  ==================================
``spare_config_flop_2``    ``sdfrbpq_1``   (533.0, 829.7)            (668.9, 1011.1)           ``overflow_report``
``spare_config_mux2_0``    ``mux2_1``      (546.2, 822.1)            (670.6, 999.8)            its hold multiplexer
``spare_output_o21ai_0``   ``o21ai_1``     (379.9, 51.0)             (378.0, 168.2)            ``~(report & (eta | phi))``
``spare_output_inv1_0``    ``inv_1``       (397.2, 51.0)             (406.8, 172.0)            ``~word30``
``spare_output_nand2_0``   ``nand2_1``     (383.0, 47.2)             (385.0, 168.2)            new bit 30
``spare_output_nor2_0``    ``nor2_1``      (385.0, 47.2)             (391.7, 168.2)            parity flip
``spare_output_inv4_0``    ``inv_4``       (403.2, 51.0)             (408.5, 168.2)            ``~word31``
``spare_output_mux2_0``    ``mux2_1``      (392.2, 51.0)             (401.8, 172.0)            new bit 31
=========================  ==============  ========================  ========================  ==================================

The flop is the configuration group's spare on ``clk``, 101 um from the run register in the base revision and 229 um
in the reduced one. The output group's gates lie 44 to 82 um from the mean of the six sorter and output registers.
The spare report of each ECO revision then lists 213 and 225 spares, 8 fewer than release 1.1's 221 and 233.

Nets routed again
-----------------

The stage destroyed the wires of 23 nets and routed them again: the nine new nets (``eco1_*``), the sorter's bits 30
and 31 and its two overflow flags, the run register's output (for the scan chain), the write strobe, one net each of
the write-data bit 1, reset and scan-enable buffer trees, and the six tie nets that lost spare inputs. The sign-off's
frozen check counted 25 nets rerouted in base-eco1, the two more being neighbours that the router moved. Detailed
routing of the 23 nets took under a minute, started with 6 violations and ended with none, and cured two antenna
violations with metal jumpers. The changed nets drawn over the base revision:

.. image:: ../doc/images/layout_eco1.png
   :alt: ECO nets of base-eco1, from the output registers at the south edge to the configuration registers

Timing
------

``make eco-paths`` gives the slack at the changed registers' data pins with the sign-off's parasitics of each
layout, in mode ``func`` (ns, setup at the slow corner and hold at the fast one):

==============================  ==============  ==============  ==============  ==============
register                        base            base-eco1       reduced         reduced-eco1
==============================  ==============  ==============  ==============  ==============
``overflow_report`` (spare)     ..              4.501 / 0.443   ..              3.570 / 0.423
``run_enable``                  4.921 / 0.382   4.514 / 0.447   4.090 / 0.435   3.472 / 0.476
``trig_data[30]``               5.359 / 0.268   5.040 / 0.268   4.650 / 0.272   4.453 / 0.272
``trig_data[31]``               4.718 / 0.280   4.400 / 0.299   4.644 / 0.307   4.446 / 0.421
``rdo_data[30]``                5.058 / 0.268   4.739 / 0.268   4.348 / 0.265   4.155 / 0.264
``rdo_data[31]``                3.912 / 0.267   3.591 / 0.267   4.032 / 0.267   3.838 / 0.265
==============================  ==============  ==============  ==============  ==============

The change costs at most 0.62 ns of setup on paths that had over 3.9 ns, and no hold. The block's worst slacks are
those of release 1.1, since its worst paths are untouched: +1.090 / +0.027 ns in base-eco1 and +1.140 / +0.065 ns in
reduced-eco1 (sign-off runs eco1-elec-base and eco1-elec-reduced, against signoff-6's same figures).

Frozen check
------------

The ECO configuration's frozen table starts at the routed DEF of release 1.1 and keeps ports, pins, outline, base
layers, placement and the clock tree. Run eco1-logic-base (``--only frozen,equiv,rtl,structure,crossings``) passed
all of them, with equivalence to the resynthesized patched netlist and the rtl check against the patched copy::

   PASS  equiv        6 of 6 items passed, 89 s
   PASS  rtl          6 of 6 items passed, 119 s
   PASS  frozen       6 of 6 items passed, 134 s
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 25

What failed on the way
----------------------

- The first stage could not connect a spare gate, since the gates are dont-touch (ODB-0369). The stage clears the
  mark on the spares it takes and sets it again after routing.
- On the reduced revision two instances matched the write-data register's name: the register and a tie cell named
  after it, which holds a reset pin. The stage now finds registers only.
- The first base-eco1 layout put the new register's reset on the run register's reset buffer, which then drove 9
  loads against Liberty's limit of 8, and the sign-off's electrical check failed at all three corners::

     fail fanout/func/slow_1p08V_125C: 1 pins over; worst load_slew28370/X 9 (at most 8)

  Each added input is now taken from the net of its signal's buffer tree that is nearest the spare and has a load to
  spare, and the electrical and slack checks passed on both revisions (eco1-elec-base, eco1-elec-reduced).

Not done: hold repair with spare buffers is not scripted, since no changed path missed hold. The stage stops on a
hold miss at either corner instead.
