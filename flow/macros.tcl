# slot of each SRAM: rows N and S face the south channel, the pair faces the north-west gap
set sram_width 784.48
set sram_height 191.34
set sram_sites {
    eta_0 north 0
    eta_1 north 1
    eta_2 north 2
    phi_0 south 0
    phi_1 south 1
    phi_2 south 2
    eta_3 upper 0
    phi_3 lower 0
}

# the slot key comes from the instance name, such as eta_slot[2].u_slot.u_sram.u_macro
set sram_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    if {![regexp {(eta|phi)[^0-9]*([0-9]+)} [$inst getName] -> projection slot]} {
        error "no slot found in the SRAM name [$inst getName]"
    }
    dict set sram_insts ${projection}_$slot $inst
}
if {[dict size $sram_insts] != [llength $sram_sites] / 3} {
    error "found [dict size $sram_insts] SRAMs, the floorplan has [expr {[llength $sram_sites] / 3}]"
}

proc snap_down {value origin pitch} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

# rows aligned east, with a gap that the row cut keeps free of cells
set macro_gap [expr {20 * $site_width}]
set row_n_y [snap_down [expr {$core_notch_y - $sram_height}] $core_south $row_height]
set pair_x [snap_down [expr {$core_notch_x - $sram_width}] $core_west $site_width]
set pair_upper_y [snap_down [expr {$core_north - $sram_height}] $core_south $row_height]
set pair_lower_y [expr {$row_n_y + $sram_height + 2 * $row_height}]
set pair_lower_y [expr {[snap_down $pair_lower_y $core_south $row_height] + $row_height}]

foreach {key row column} $sram_sites {
    set inst [dict get $sram_insts $key]
    set x [snap_down [expr {$core_east - (3 - $column) * $sram_width - (2 - $column) * $macro_gap}] $core_west $site_width]
    switch $row {
        south { set y $core_south; set orient MX }
        north { set y $row_n_y; set orient R0 }
        upper { set x $pair_x; set y $pair_upper_y; set orient R0 }
        lower { set x $pair_x; set y $pair_lower_y; set orient MX }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# no rows under the halo; the gaps between macros are narrower than two halos
cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y $row_height
