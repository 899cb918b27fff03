# site of each SRAM: rows N and S face the south channel, each stacked pair of the north-west leg faces its own gap.
# The third field is the column of a row, counted from the west, or the pair, counted from row N up. Each gap
# holds one eta and one phi slot of the same number, as in hoopoe_cm's one pair.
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
    eta_4 upper 1
    phi_4 lower 1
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

# the sites in use; a pair is placed whole or not at all
set used_sites {}
foreach {key row column} $sram_sites {
    if {[dict exists $sram_insts $key]} {
        lappend used_sites $key $row $column
    }
}
set site_keys [lmap {key row column} $sram_sites {set key}]
foreach key [dict keys $sram_insts] {
    if {$key ni $site_keys} {
        error "the SRAM of slot $key has no site"
    }
}
set pair_count 0
foreach {key row column} $used_sites {
    if {$row in {upper lower}} {
        set pair_count [expr {max($pair_count, $column + 1)}]
    }
}
if {[llength $used_sites] / 3 != 6 + 2 * $pair_count} {
    error "found [dict size $sram_insts] SRAMs, which fill no whole set of rows and pairs"
}

proc snap_down {value origin pitch} {
    return [expr {$origin + $pitch * floor(($value - $origin) / $pitch + 1e-6)}]
}

# rows aligned east, with a gap that the row cut keeps free of cells
set macro_gap [expr {20 * $site_width}]
set row_n_y [snap_down [expr {$core_notch_y - $sram_height}] $core_south $row_height]
set pair_x [snap_down [expr {$core_notch_x - $sram_width}] $core_west $site_width]

# The pairs stack from the passage above row N to the north edge, back to back, and share the height left between
# their gaps. pair_lower_y and pair_upper_y are the SRAMs of the lowest pair, which the pins stand level with.
set pair_lower_y [expr {$row_n_y + $sram_height + 2 * $row_height}]
set pair_lower_y [expr {[snap_down $pair_lower_y $core_south $row_height] + $row_height}]
set top_upper_y [snap_down [expr {$core_north - $sram_height}] $core_south $row_height]

# Two pairs meet back to back with the well of each SRAM at its edge, and the kit wants 1.8 um of p-well between
# n-wells of different nets (NW.b1), which the next row above 1.44 um did not give.
set pair_spacing 1.8
set pair_gap [expr {($top_upper_y - $pair_lower_y - (2 * $pair_count - 1) * $sram_height
    - ($pair_count - 1) * $pair_spacing) / $pair_count}]
set pair_y {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    if {$pair == 0} {
        set lower_y $pair_lower_y
    } else {
        set lower_y [expr {$core_south
            + $row_height * ceil(($upper_y + $sram_height + $pair_spacing - $core_south) / $row_height - 1e-6)}]
    }
    if {$pair == $pair_count - 1} {
        set upper_y $top_upper_y
    } else {
        set upper_y [snap_down [expr {$lower_y + $sram_height + $pair_gap}] $core_south $row_height]
    }
    lappend pair_y $lower_y $upper_y
}
lassign $pair_y pair_lower_y pair_upper_y

foreach {key row column} $used_sites {
    set inst [dict get $sram_insts $key]
    set x [snap_down [expr {$core_east - (3 - $column) * $sram_width - (2 - $column) * $macro_gap}] $core_west $site_width]
    switch $row {
        south { set y $core_south; set orient MX }
        north { set y $row_n_y; set orient R0 }
        upper { set x $pair_x; set y [lindex $pair_y [expr {2 * $column + 1}]]; set orient R0 }
        lower { set x $pair_x; set y [lindex $pair_y [expr {2 * $column}]]; set orient MX }
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
for {set pair 0} {$pair < $pair_count} {incr pair} {
    lassign [lrange $pair_y [expr {2 * $pair}] [expr {2 * $pair + 1}]] lower_y upper_y
    puts [format "macros: pair %d at x %.2f, lower SRAM y %.2f, upper SRAM y %.2f, gap %.2f um" $pair $pair_x \
        $lower_y $upper_y [expr {$upper_y - $lower_y - $sram_height}]]
}

# no rows under the halo; the gaps between macros are narrower than two halos
cut_rows -halo_width_x [expr {10 * $site_width}] -halo_width_y $row_height
