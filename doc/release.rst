Release 1.0
===========

Release 1.0 of hoopoe-cm is the commit tagged ``v1.0``. It ships the block in two revisions, base and reduced, built
from one scanned netlist with ``NUM_SLOTS`` = 4. Both were signed off by the whole run of the ``signoff`` command that
``make signoff`` makes from a clean checkout (runs/signoff-4.rst), and again with the release bars at the tagged commit
(runs/release-1.0.rst). The tagged commit differs from the one that signoff-4 built only in documents and run records.

What ships
----------

``make handoff`` writes the following for each revision into ``build/handoff/REVISION/``, and ``make check-handoff``
checks each folder with the kit alone. The files are described in doc/integration.rst.

===========================  =====================================================================================
item                         files
===========================  =====================================================================================
layout                       ``hoopoe_cm.gds``, routed DEF ``hoopoe_cm.def``
abstract                     ``hoopoe_cm.lef``, with the L outline, antenna figures and obstructions
netlist                      ``hoopoe_cm.v``, routed, without supply pins
parasitics                   ``hoopoe_cm_slow.spef``, ``_typ.spef``, ``_fast.spef``, the sign-off's own
timing views                 ``hoopoe_cm_slow.lib``, ``_typ.lib``, ``_fast.lib``, mode ``func``
constraints                  ``hoopoe_cm_func_CORNER.sdc`` and ``hoopoe_cm_shift_CORNER.sdc``, standing alone
report                       ``signoff_report.json`` of the whole sign-off run
===========================  =====================================================================================

The reduced revision moves the south edge north by 120.96 um. Its west, north and notch pins are identical to the
base revision's, and its south pins keep their x and order (doc/pins_base.rst, doc/pins_reduced.rst).

Targets and results
-------------------

Figures from signoff-4, both revisions.

==========================================  ==========================  ====================  ====================
target                                      requirement                 base                  reduced
==========================================  ==========================  ====================  ====================
setup, slow corner, 250 ps uncertainty      met at 8.3167 ns            +0.968 ns             +1.028 ns
hold, slow and fast corners                 met                         +0.068 ns             +0.051 ns
latency, first beat to trigger word         at most 24 cycles           18 cycles             18 cycles
throughput                                  one frame every 3 cycles    3.000                 3.000
utilization over the L core                 44% base, at most 48%       43.64%                47.78%
die area, bounding rectangle                at most 5,765,000 um2       5,743,686 um2         5,377,555 um2
static IR drop per rail                     at most 2%                  0.084% (VSS)          0.055% (VSS)
DRC, LVS, antennas, router markers          none                        none                  none
kept-edge pins                              identical to base           reference             289 identical
power, workload run                         reported                    29.24 mW              29.08 mW
==========================================  ==========================  ====================  ====================

Open items
----------

No item of the sign-off is open, and signoff/pending holds no row. The following were left out, measured apart or
found weak, with their reasons.

- Decks. The sign-off leaves the kit's extra DRC rules out of a release over 10,000 cells, as ``[decks]
  extra_rules = false`` does for every whole run here. They were run apart on the released layouts, with
  ``--only drc``, and passed on both revisions (runs/release-1.0.rst).
- Metal density. The GDS has no metal fill, and the kit's density rules were not checked. Fill belongs to the chip.
- IR drop. The figure is the block's own drop with ideal supplies on its TopMetal1 straps. The chip grid's drop
  comes on top.
- Global routing. About 185 tracks of overflow remain on each revision, in the strip between the north-west pair and
  the notch and at the west end of row N (runs/congestion-1.rst). Detailed routing clears them.
- Timing views. They cover mode ``func`` only, keep setup and hold arcs on ``cmd_rst_n`` that the chip should waive,
  and give ``scan_en`` and ``test_mode`` no arcs.
- Cell views. Synthesis reads the kit's Liberty (revision 0.1.4), while the layout, the sign-off and the hand-off
  read the layout flow's copy (0.1.3), whose delay tables differ.
- Hand-off netlist. It is the layout's own routed netlist, which times the same as the sign-off's with the same
  parasitics. The two netlists were not proved equal.
- Chip routing. The abstract's obstructions cover the pins on the west, south and north edges on their own layers.
  Whether a chip router reaches them was not tried.
- Mutants. The sign-off's draw leaves two survivors, an inverted window clock gate and the allocator's ready flag
  without a reset. ``make prove-survivors`` proves both invisible at the ports for four slots, with models of the
  clock gate and the SRAM written for the proof.
- Placement. The logic crowds the west region and the channel's west half, and the channel's east half stays nearly
  empty (doc/specification.rst, Floorplan).
