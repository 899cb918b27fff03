# one table for both revisions: every edge but the south one keeps its pins in place, and the south pins keep x
# and order and follow the edge; pitches are whole tracks (0.48 um on Metal2, 0.42 um on Metal3)

proc bus {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# pins reach 0.72 um into the die from its edge; the router keeps Metal3 spacing to the notch, which it takes for an
# obstruction, so the notch pins stand 0.21 um inside that edge
set pin_depth 0.36
set notch_inset 0.21
set pin_size(Metal2) {0.2 0.72}
set pin_size(Metal3) {0.72 0.2}

# places the ports in order from the given start along the edge; an entry of "-" leaves one place empty
proc place_pin_row {edge layer start pitch ports} {
    set position $start
    foreach port $ports {
        if {$port ne "-"} {
            switch $edge {
                west { set location [list $::pin_depth $position] }
                notch { set location [list [expr {$::notch_x - $::notch_inset - $::pin_depth}] $position] }
                south { set location [list $position [expr {$::die_south + $::pin_depth}]] }
                north { set location [list $position [expr {$::die_height - $::pin_depth}]] }
            }
            place_pin -pin_name $port -layer $layer -location $location -pin_size $::pin_size($layer)
        }
        set position [expr {$position + $pitch}]
    }
}

proc first_place {center count pitch grid} {
    return [expr {$grid * round(($center - ($count - 1) * $pitch / 2.0) / $grid)}]
}

# hit bus and marker along the west edge, between the reduced south edge and the north edge
set ports [concat [bus hit_data 0 107] hit_mark [bus hit_data 108 215]]
set pitch [expr {19 * 0.42}]
set center [expr {($reduced_south + $die_height) / 2.0}]
place_pin_row west Metal3 [first_place $center [llength $ports] $pitch 0.42] $pitch $ports

# clocks, reset, command stream and trigger word on the notch's west edge, level with the north-west gap
set ports [concat [bus trig_data 0 31] trig_valid - rst_n - - clk - - cmd_clk - - cmd_rst_n cmd_valid \
    [bus cmd_data 0 15]]
set pitch [expr {10 * 0.42}]
set center [expr {($pair_lower_y + $sram_height + $pair_upper_y) / 2.0}]
place_pin_row notch Metal3 [first_place $center [llength $ports] $pitch 0.42] $pitch $ports

# readout record on the south edge, west of row S
set ports [concat rdo_valid [bus rdo_data 0 63]]
set pitch [expr {22 * $site_width}]
set row_s_west [expr {$core_east - 3 * $sram_width - 2 * $macro_gap}]
set center [expr {$row_s_west / 2.0}]
place_pin_row south Metal2 [first_place $center [llength $ports] $pitch $site_width] $pitch $ports

# scan and test on the north edge, west of the north-west pair
set ports [list test_mode scan_en]
for {set i 0} {$i < 8} {incr i} {
    lappend ports "scan_in\[$i\]" "scan_out\[$i\]"
}
set pitch [expr {40 * $site_width}]
set center [expr {$pair_x / 2.0}]
place_pin_row north Metal2 [first_place $center [llength $ports] $pitch $site_width] $pitch $ports
