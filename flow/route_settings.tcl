# fewer tracks for global routing on the crowded low layers: Metal1 holds the cell pins, Metal2 the pin access
# of cells and SRAMs. A reserve of 0.65 on Metal2 and 0.5 on Metal3 left too few tracks in the 9.6 um passages
# between the north-west leg and the south channel, which overflowed at global routing with free tracks on every
# edge (runs/congestion-1.rst); detailed routing takes under two minutes at either reserve.
set route_adjustments {Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15}
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Metal5 over the SRAMs of row N and the pair, in the reduced revision. The SRAMs block Metal1 to Metal4, so a net
# reaches Metal5 over them only where those layers are open: in a gap of row N, in the strip by the notch or along
# an SRAM's edge. The reduced revision's first global route took nets from the south channel up into the mouth of
# row N's gap by the notch only to climb onto that lane and run west over the SRAMs to the end of the row, and they
# took the vertical tracks that the nets between the channel and the pair need there (runs/strip-1.rst). Global
# routing keeps off Metal5 over those SRAMs but for the gcell rows along their north and south edges, which the
# passages' and the channel's own wires use. The base revision keeps the lane: its corridor at the west end of row
# N is narrower, and without the lane the nets crowd that end instead (6 tracks of overflow become 11 to 12).
set sram_lane_inset 6.5
set lane_revision [expr {[info exists ::revision] ? $::revision : $::env(LAYOUT_REVISION)}]
if {$lane_revision eq "reduced"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set row_s_south [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$box yMin] == $row_s_south} {
            continue
        }
        set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] \
            [expr {[$box yMin] / double($dbu) + $sram_lane_inset}] [expr {[$box xMax] / double($dbu)}] \
            [expr {[$box yMax] / double($dbu) - $sram_lane_inset}]] -layer Metal5 -adjustment 1.0
        puts "route: Metal5 over [$inst getName] kept from global routing"
    }
}
