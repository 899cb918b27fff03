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

# places the ports in order along a stretch of an edge, centred, at the widest whole-track pitch up to the given
# one; an entry of "-" leaves one place empty
proc place_pin_row {edge layer from to widest ports} {
    set track [expr {$layer eq "Metal2" ? 0.48 : 0.42}]
    set count [llength $ports]
    set pitch [expr {$track * min($widest, floor(($to - $from) / ($count - 1) / $track))}]
    if {$pitch < 2 * $track} {
        error "$count pins do not fit between $from and $to um on the $edge edge"
    }
    set position [expr {$track * round((($from + $to) - ($count - 1) * $pitch) / 2.0 / $track)}]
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

# stretches keep 40 um from the corners and 20 um from the macros beside them
set corner_keep 40.0
set macro_keep 20.0

# hit bus and marker along the west edge, between the reduced south edge (the south edge, where the design has no
# reduced outline) and the north edge
set ports [concat [bus hit_data 0 107] hit_mark [bus hit_data 108 215]]
place_pin_row west Metal3 [expr {$reduced_south + $corner_keep}] [expr {$die_height - $corner_keep}] 19 $ports

# clocks, reset, command stream and trigger word on the notch's west edge, level with the gap of the lowest stacked
# pair, the nearest to the south channel
set ports [concat [bus trig_data 0 31] trig_valid - rst_n - - clk - - cmd_clk - - cmd_rst_n cmd_valid \
    [bus cmd_data 0 15]]
place_pin_row notch Metal3 [expr {$pair_lower_y + $sram_height + $macro_keep}] [expr {$pair_upper_y - $macro_keep}] \
    10 $ports

# readout record on the south edge, west of row S
set ports [concat rdo_valid [bus rdo_data 0 63]]
set row_s_west [expr {$core_east - 3 * $sram_width - 2 * $macro_gap}]
place_pin_row south Metal2 $corner_keep [expr {$row_s_west - $macro_keep}] 22 $ports

# scan and test on the north edge, west of the stacked pairs
set ports [list test_mode scan_en]
for {set i 0} {$i < 8} {incr i} {
    lappend ports "scan_in\[$i\]" "scan_out\[$i\]"
}
place_pin_row north Metal2 $corner_keep [expr {$pair_x - $macro_keep}] 40 $ports
