grid-current-1: the grid's current density
===========================================

Every segment and via of both supply nets was held to the DC current density of the technology LEF that the flow
reads (``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``, ``DCCURRENTDENSITY AVERAGE``), with the segment
currents that signoff-8's ``ir`` check wrote for the workload's mean power (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, in amperes). ``make grid-current`` matched each segment to a shape of the routed DEF of the
same revision (``8_final.def``, the DEF that signoff-8 read): a special wire, whose width it takes, a via, whose cuts
it counts from the via's definition, or a supply pin of a cell or an SRAM. It took 48 s for the four reports. Every
one of the 1,054,515 segments was matched, and none is over its limit. The largest ratio is 0.185, on the Metal1
rail under the clock trunk's split buffers that runs/ir-1.rst describes.

The limit of a metal layer is in mA per um of width, and that of a cut layer is taken in mA per cut. Read instead per
um2 of cut area, the 0.19 um cuts of Via1 to Via4 would allow 0.0144 mA each and the worst via stack would stand at
0.46, and the 0.42 um TopVia1 cuts at 0.067, still within the limit. A segment that runs inside a cell's supply pin
(between the rail and the pin's fingers) is given the narrowest pin rectangle at either of its ends.

Results
-------

Worst ratio of current to limit on each layer, signoff-8. The location is the segment's two ends, or the via.

Base revision, VDD:

====================  ==========  =============  ====  ======  ====================================
layer                 limit       worst density  uA    ratio   location, um
====================  ==========  =============  ====  ======  ====================================
Metal1 (cell pins)    1 mA/um     0.0783 mA/um   20.4  0.0783  79.92, 1,296.54 to 79.97, 1,297.26
Metal1 (rails)        1 mA/um     0.1247 mA/um   54.9  0.1247  1,897.92, 464.94 to 1,901.76, 464.94
Via1                  0.4 mA/cut  0.0061 mA/cut  60.8  0.0152  1,495.20, 1,447.74
Via2                  0.4 mA/cut  0.0061 mA/cut  60.8  0.0152  1,495.20, 1,447.74
Via3                  0.4 mA/cut  0.0061 mA/cut  60.8  0.0152  1,495.20, 1,447.74
Metal4 (SRAM pins)    2 mA/um     0.0030 mA/um   8.4   0.0015  987.50, 758.44 to 987.50, 767.85
Via4                  0.4 mA/cut  0.0061 mA/cut  60.8  0.0152  1,495.20, 1,447.74
Metal5 (SRAM straps)  2 mA/um     0.0079 mA/um   17.4  0.0040  987.50, 758.44 to 991.20, 758.44
TopVia1               1.4 mA/cut  0.0152 mA/cut  60.8  0.0109  1,495.20, 1,447.74
TopMetal1 (straps)    15 mA/um    0.0000 mA/um   0.0   0.0000  no current
====================  ==========  =============  ====  ======  ====================================

Base revision, VSS:

====================  ==========  =============  ====  ======  ========================================
layer                 limit       worst density  uA    ratio   location, um
====================  ==========  =============  ====  ======  ========================================
Metal1 (cell pins)    1 mA/um     0.0969 mA/um   25.2  0.0969  1,933.93, 468.72 to 1,934.11, 469.21
Metal1 (rails)        1 mA/um     0.1852 mA/um   81.5  0.1852  1,444.80, 1,451.52 to 1,448.64, 1,451.52
Via1                  0.4 mA/cut  0.0066 mA/cut  66.4  0.0166  1,444.80, 1,451.52
Via2                  0.4 mA/cut  0.0066 mA/cut  66.4  0.0166  1,444.80, 1,451.52
Via3                  0.4 mA/cut  0.0066 mA/cut  66.4  0.0166  1,444.80, 1,451.52
Metal4 (SRAM pins)    2 mA/um     0.0042 mA/um   11.8  0.0021  1,044.61, 103.23 to 1,044.61, 107.56
Via4                  0.4 mA/cut  0.0066 mA/cut  66.4  0.0166  1,444.80, 1,451.52
Metal5 (SRAM straps)  2 mA/um     0.0061 mA/um   13.4  0.0031  1,041.60, 107.56 to 1,044.61, 107.56
TopVia1               1.4 mA/cut  0.0166 mA/cut  66.4  0.0119  1,444.80, 1,451.52
TopMetal1 (straps)    15 mA/um    0.0000 mA/um   0.0   0.0000  no current
====================  ==========  =============  ====  ======  ========================================

Reduced revision, VDD:

====================  ==========  =============  ====  ======  ========================================
layer                 limit       worst density  uA    ratio   location, um
====================  ==========  =============  ====  ======  ========================================
Metal1 (cell pins)    1 mA/um     0.1125 mA/um   29.3  0.1125  1,171.69, 1,288.98 to 1,171.83, 1,288.31
Metal1 (rails)        1 mA/um     0.1194 mA/um   52.5  0.1194  378.31, 774.90 to 378.57, 774.90
Via1                  0.4 mA/cut  0.0060 mA/cut  60.1  0.0150  1,495.20, 1,447.74
Via2                  0.4 mA/cut  0.0060 mA/cut  60.1  0.0150  1,495.20, 1,447.74
Via3                  0.4 mA/cut  0.0060 mA/cut  60.1  0.0150  1,495.20, 1,447.74
Metal4 (SRAM pins)    2 mA/um     0.0030 mA/um   8.4   0.0015  987.50, 758.44 to 987.50, 767.85
Via4                  0.4 mA/cut  0.0060 mA/cut  60.1  0.0150  1,495.20, 1,447.74
Metal5 (SRAM straps)  2 mA/um     0.0079 mA/um   17.4  0.0040  987.50, 758.44 to 991.20, 758.44
TopVia1               1.4 mA/cut  0.0150 mA/cut  60.1  0.0107  1,495.20, 1,447.74
TopMetal1 (straps)    15 mA/um    0.0000 mA/um   0.0   0.0000  no current
====================  ==========  =============  ====  ======  ========================================

Reduced revision, VSS:

====================  ==========  =============  ====  ======  ========================================
layer                 limit       worst density  uA    ratio   location, um
====================  ==========  =============  ====  ======  ========================================
Metal1 (cell pins)    1 mA/um     0.0982 mA/um   25.5  0.0982  907.87, 650.16 to 907.94, 650.49
Metal1 (rails)        1 mA/um     0.1824 mA/um   80.2  0.1824  1,444.80, 1,451.52 to 1,447.68, 1,451.52
Via1                  0.4 mA/cut  0.0065 mA/cut  65.1  0.0163  1,444.80, 1,451.52
Via2                  0.4 mA/cut  0.0065 mA/cut  65.1  0.0163  1,444.80, 1,451.52
Via3                  0.4 mA/cut  0.0065 mA/cut  65.1  0.0163  1,444.80, 1,451.52
Metal4 (SRAM pins)    2 mA/um     0.0042 mA/um   11.8  0.0021  1,044.61, 224.19 to 1,044.61, 228.52
Via4                  0.4 mA/cut  0.0065 mA/cut  65.1  0.0163  1,444.80, 1,451.52
Metal5 (SRAM straps)  2 mA/um     0.0061 mA/um   13.4  0.0031  1,041.60, 228.52 to 1,044.61, 228.52
TopVia1               1.4 mA/cut  0.0163 mA/cut  65.1  0.0116  1,444.80, 1,451.52
TopMetal1 (straps)    15 mA/um    0.0000 mA/um   0.0   0.0000  no current
====================  ==========  =============  ====  ======  ========================================

Via1 to Via4 and TopVia1 form the stack under each crossing of a rail and a TopMetal1 strap, so one stack is the
worst of all five layers. Via4 also holds the 24-cut vias between the SRAMs' Metal4 pins and their Metal5 straps.

Before and after
----------------

The same check on signoff-7 (release 1.1's layouts with ECO 1), with ``GRID_SIGNOFF`` and ``GRID_DEF`` naming that
run's folders and layouts, passed too. Worst ratio of each rail:

==============  ========================  ====================
rail            signoff-7                 signoff-8
==============  ========================  ====================
base VDD        0.101, Metal1 rail        0.125, Metal1 rail
base VSS        0.109, Metal1 in a pin    0.185, Metal1 rail
reduced VDD     0.130, Metal1 rail        0.119, Metal1 rail
reduced VSS     0.142, Metal1 rail        0.182, Metal1 rail
==============  ========================  ====================

Report lines
------------

::

   grid current: base VDD: worst ratio 0.1247 on Metal1 (grid) at (1897.9200, 464.9400), 270219 segments, 0 over the limit
   grid current: base VSS: worst ratio 0.1852 on Metal1 (grid) at (1444.8000, 1451.5200), 265304 segments, 0 over the limit
   grid current: reduced VDD: worst ratio 0.1194 on Metal1 (grid) at (378.3100, 774.9000), 262018 segments, 0 over the limit
   grid current: reduced VSS: worst ratio 0.1824 on Metal1 (grid) at (1444.8000, 1451.5200), 256974 segments, 0 over the limit
   GRID CURRENT PASS: base reduced, VDD VSS

``make grid-current-negative`` copies the base revision's VSS files and must fail on each copy. It did, in 35 s::

   over: Metal1 (grid) at ratio 1.852: Metal1,1444.8000,1451.5200,Metal1,1448.6400,1451.5200,0.0008148
   GRID CURRENT FAIL: 1 of 265304 segments of VSS over the limit
   GRID CURRENT FAIL: build/checks/grid/negative/moved.current.csv:171686: segment on Metal1 matches no shape of VSS: Metal1,1444.8000,1455.3,Metal1,1448.6400,1455.3,8.148e-05
   GRID CURRENT FAIL: build/checks/grid/negative/cut.current.csv:171686: unparsed line: Metal1,1444.8000,1451.5200,Metal1,1448.6400,1451.5200
   over: Metal1 (grid) at ratio 2.037: Metal1,1475.5200,1451.5200,Metal1,1480.1000,1451.5200,8.148e-05
   GRID CURRENT FAIL: 9 of 265304 segments of VSS over the limit
   GRID CURRENT NEGATIVE PASS: the check failed on a raised current, a segment off the grid, a cut line and a narrowed rail

No segment is near its limit, so no grid change follows.

Not checked
-----------

- The TopMetal1 straps carry no current in these files, because the sign-off holds every strap at the supply over its
  whole length. Their current depends on where the chip's TopMetal2 meets them. The whole block draws 16.7 mA (base)
  and 17.1 mA (reduced) on the workload, and one 4 um strap may carry 60 mA, so even a single feed would keep a strap
  below 0.3 of its limit. TopVia2 and TopMetal2 belong to the chip.
- The currents are the static solution at the workload's mean power. Peak and RMS limits were not checked, and the
  technology LEF gives none.
- The check reads only the LEF's plain ``AVERAGE`` value. A layer whose limit is a table by width or cut area would
  stop it with a failure.

Release 1.4
-----------

``make grid-current`` ran in ``make signoff`` on the sign-off of this release's layouts (commit c73e6e4) and passed::

   grid current: base VDD: worst ratio 0.1371 on Metal1 (cell pins) at (286.7950, 729.5400), 269853 segments, 0 over the limit
   grid current: base VSS: worst ratio 0.1775 on Metal1 (grid) at (1443.8400, 1451.5200), 264918 segments, 0 over the limit
   grid current: reduced VDD: worst ratio 0.1938 on Metal1 (cell pins) at (2008.6600, 526.0900), 256565 segments, 0 over the limit
   grid current: reduced VSS: worst ratio 0.1805 on Metal1 (grid) at (1444.8000, 1451.5200), 251434 segments, 0 over the limit

The largest ratio is 0.194, on a cell's Metal1 supply pin at (2,008.7, 526.1) um in the reduced revision, and
every via layer stays below 0.015. The grid is unchanged.
