utilization-1: the base band's low end on the routed base revision
==================================================================

The requirement sets 44% utilization in the base outline. The floorplan check held the routed base revision of
``hoopoe_cm`` to a band of 43.5 to 44.0% until commit 2c90a67. That commit let a figure below 43.5% pass with a
note, after the power changes of release 1.3 brought the trial layout to 43.43%. Releases 1.3 to 1.5 then passed the
check at 43.43% and 43.37%, and the miss had no row in signoff/pending.

The check's low end now binds again on every routed base revision. On a placed layout it still binds on the
derivative's planned figure. ``hoopoe_cm``'s planned figure at placement (43.13%) is reported, not failed, because
every landing places that layout in CI and its routed miss stands in signoff/pending.

Run
---

Release 1.4's base revision was rebuilt at commit 3d951ef with an empty build folder (``make
build/layout/base/8_final.def``, four threads). Its DEF has release 1.4's sha256, ``3780c071``. ``make
check-layout-base`` ran on it with the check before and after the change, and ``make check-floorplan`` on the
placed layout with the new one.

::

   before (commit 3d951ef), check-layout-base
   utilization: 43.37% of the L core (4225856 um2), 632030 um2 of cells, 1200819 um2 of macros; planned 43.13%
   note: routed utilization 43.37% is below the aim of 43.5%, against the requirement's 44.0%
   floorplan check: passed

   after, check-layout-base
   FAIL: routed utilization 43.37% is below 43.5%
   floorplan check: 1 failures

   after, check-floorplan (placed)
   note: planned utilization 43.13% is below 43.5%; the routed figure binds
   floorplan check: passed

============================  ===================  ===================
figure                        before               after
============================  ===================  ===================
routed base, 43.37%           passed with a note   fails
placed base, planned 43.13%   passed with a note   passed with a note
============================  ===================  ===================

Cause and outcome
-----------------

The power changes of release 1.3 cut the cell area by 11,345 um2 against release 1.2, net of the spares that they
made room for, inside an outline that is frozen with the pins. The spare cells take what about 1% of the cells
allows (297, 0.93%). The design is not padded, and the outline is not changed, since that would move the frozen
pins, so the miss stands in signoff/pending under ``hoopoe_cm-base.target-utilization`` with 43.37%, and the base
revision is not signed off in full.

The derivative's checks and the reduced revision were not run again here. Their bounds are unchanged.
