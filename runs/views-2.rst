views-2: single ports of the hand-off views
============================================

The hand-off check now bounds every port's setup and hold slack through the timing views at 10 ps of the netlist's
timing with the same parasitics, besides the worst slack of each port group. On the release 1.4 layouts (DEF hashes
``3780c071`` and ``420ac24d``, rebuilt unchanged) with the sign-off runs of this machine
(``make signoff-run SIGNOFF_REVISIONS=reduced``, SIGNOFF PASS, 32 checks), the reduced revision fails the bound on
one port, and release 1.4's layouts are kept as they are. The row stands in signoff/pending.

====================  ======  ======  =============  ================  =============
port                  mode    corner  view, ns       netlist, ns       apart
====================  ======  ======  =============  ================  =============
``scan_in[4]`` setup  func    slow    3.0446         3.0554            10.88 ps
``scan_in[4]`` setup  shift   slow    22.0279        22.0387           10.87 ps
====================  ======  ======  =============  ================  =============

Every other port of the reduced revision is within 8.01 ps at the typical corner and 5.54 ps at the fast one.

Cause
-----

``make handoff-input-drive-reduced PORT='scan_in[4]'`` (handoff/input_drive.tcl) times the port's setup from the
hand-off's netlist and through its view under the check's small top, with the chip's driver (``sg13g2_buf_4``, from
the stand-alone constraints) on the port, on ``clk``, on both or on neither. Where a port has no driver it gets an
ideal ramp at the slew that the driver gives it in the netlist's session (0.10681 ns at ``scan_in[4]``, 0.05316 ns
at ``clk``).

=================  ================  =============  =========
driver on          netlist, ns       view, ns       apart
=================  ================  =============  =========
both               3.05543           3.04455        10.88 ps
``scan_in[4]``     3.03490           3.02192        12.98 ps
``clk``            3.11425           3.11522        -0.97 ps
neither            3.09372           3.09259        1.13 ps
=================  ================  =============  =========

With ideal ramps the view's table agrees with the netlist within 1.1 ps, and ramps at the table's own index slews
(0.039, 0.0966 and 0.174 ns) gave 1.4 ps at most, so the table is not the cause. The offset comes with the driver on
the data port. The port's net runs 576 um from the pin on the north edge (398.3, 1896.8 um) to its input buffer
(``sg13g2_buf_2`` at 752.2, 1674.5 um) and carries 0.0532 pF. The view gives the chip's driver that net as a lumped
pin capacitance, and then adds the net's wire delay inside the block from its characterization with a ramp at the
pin, while the netlist's timing drives the distributed wire once. The driver reaches the port in 0.0709 ns through
the view and in 0.0784 ns in the netlist, but the view's setup constraint is 17.4 ps larger. The run reads this as the wire counted twice in part: once in
the driver's load and once in the view's internal delay, which a ramp at the pin gives without the wire's resistive
shielding of the driver. In the base revision the same buffer stands 352 um from its pin, and
no port is more than 6.3 ps apart (signoff-9).

Not changed
-----------

The layouts of release 1.4 are not changed for this row. The offset is pessimistic: the chip sees 10.9 ps less
slack than the block has, with 3.04 ns in hand. The derivative's hand-off check applies the same bound to its own
views.
