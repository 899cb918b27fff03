liberty-1: one set of cell views
================================

Synthesis read the kit's own cell and SRAM Liberty (``libs.ref``, cell revision 0.1.4), while the layout, the
sign-off and the hand-off views read the layout flow's copy of the kit (``platforms/ihp-sg13g2``, cell revision
0.1.3), whose delay tables differ. Synthesis and the equivalence check now read the layout flow's Liberty and LEF
too (tools/README.rst lists the file that each step reads), so every step and every hand-off view rests on one set
of tables.

The RTL is unchanged. Both columns below come from the same flow scripts of release 1.0, at the flow's own placement
seed. The "before" figures are those of base-10 and reduced-10, the "after" figures those of the same stages built
from the new netlist.

========================================  ===================  ===========
figure                                    0.1.4 (release 1.0)  0.1.3
========================================  ===================  ===========
synthesized cells, all                    25,862               25,714
synthesized cells, without the SRAMs      25,854               25,706
logic cells, buffers and ties aside       24,254               24,091
buffers                                   1,606                1,621
registers                                 6,192                6,192
standard-cell area after synthesis        481,119 um2          480,330 um2
synthesis estimate of setup, slow corner  +0.05 ns             +1.04 ns
base, setup after global placement        +0.719 ns            +0.736 ns
base, setup after placement repair        +0.871 ns            +0.874 ns
reduced, setup after global placement     +0.756 ns            +0.113 ns
reduced, setup after placement repair     +0.875 ns            +0.794 ns
========================================  ===================  ===========

The synthesis estimate moved most, since the older tables gave the framer's delay-select fan-out 1 ns less margin.
Mapping changed little: 148 fewer cells, the same registers and clock gates. Placed slack moved by the spread that
one placement draw shows (runs/congestion-1.rst), within 0.08 ns either way.

The equivalence check and the rest of the flow were rerun on the new netlist as part of release 1.1
(runs/release-1.1.rst). At the first global route of base with release 1.0's placement settings, the new placement
overflowed by 14 tracks but left 5,218 tracks of overflow after the repairs' incremental route, which ended at
-1.50 ns; the placement settings of release 1.1 (runs/congestion-2.rst) answer that.
