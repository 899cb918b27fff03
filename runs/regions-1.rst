regions-1: slot registers held beside their SRAMs
=================================================

To keep the long coincidence nets of base-3 short, each slot's registers (151 a slot) were held in a region
beside its SRAM: the two slots of a column in the south channel under their SRAMs, and the pair's slots in the
gap between the pair. The run stopped at global routing, worse at every step than base-4 on the same outline.

==================  ============  ===========
after               regions-1     base-4
==================  ============  ===========
placement repair    -0.352 ns     0.798 ns
global route        -1.567 ns     0.987 ns
overflow (tracks)   2,069         951
cell area           662,679 um2   644,268 um2
==================  ============  ===========

The window and address registers, held at the SRAM, lengthened the paths from the crossbars in the west region,
and the read registers of the pair crowded its gap. The regions were dropped, and the placer places the slot
logic by timing alone. A region for the read registers alone was not tried.
