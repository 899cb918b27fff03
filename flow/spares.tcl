# gates of each group; their 32 inputs take four tie cells
set spare_gates {
    a22oi sg13g2_a22oi_1 1
    o21ai sg13g2_o21ai_1 2
    nand2 sg13g2_nand2_1 2
    nor2  sg13g2_nor2_1  2
    a21oi sg13g2_a21oi_1 1
    mux2  sg13g2_mux2_1  2
    inv1  sg13g2_inv_1   2
    inv4  sg13g2_inv_4   1
    buf2  sg13g2_buf_2   1
    buf4  sg13g2_buf_4   1
}
set spare_flop sg13g2_sdfrbpq_1
set tie_fanout 8

set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# cells of the placement, with their centres and areas
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
        continue
    }
    lassign [center [$inst getBBox]] x y
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    lappend placed [list [string map {\\ {}} [$inst getName]] $x $y $area]
}

# the placed cell nearest a point, so that a group starts on free rows rather than over a macro
proc nearest_cell {cells x y} {
    set best {}
    set best_distance Inf
    foreach cell $cells {
        lassign $cell name cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $cell_x $cell_y]
        }
    }
    return $best
}

proc centroid {cells} {
    set sum_x 0.0
    set sum_y 0.0
    set sum 0.0
    foreach cell $cells {
        lassign $cell name x y area
        set sum_x [expr {$sum_x + $x * $area}]
        set sum_y [expr {$sum_y + $y * $area}]
        set sum [expr {$sum + $area}]
    }
    return [nearest_cell $cells [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
}

# groups: name, point, direction in which its rows stack, and the clocks of its flops. Only the logic groups and
# the configuration path's group get flops, since each flop also adds to the clock tree and its hold repair, and the
# utilization of both revisions has little room left.
set groups {}

# logic: one group in each 500 um tile that holds at least 5% of the cell area
set tile_size 500.0
set tile_share 0.05
set tiles {}
set total_area 0.0
foreach cell $placed {
    lassign $cell name x y area
    dict lappend tiles [expr {int($x / $tile_size)}]_[expr {int($y / $tile_size)}] $cell
    set total_area [expr {$total_area + $area}]
}
foreach key [lsort [dict keys $tiles]] {
    set cells [dict get $tiles $key]
    set area [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 3}]]
    if {$area >= $tile_share * $total_area} {
        lappend groups [list logic_$key [centroid $cells] 1 clk]
    }
}

# SRAMs: beside the middle of the read data pins, two rows out from the pin edge, stacking away from the macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    regexp {(eta|phi)[^0-9]*([0-9]+)} [$inst getName] -> projection slot
    set pins [lmap iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} continue
        center [$iterm getBBox]
    }]
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
    set pin_y [lindex $pins 0 1]
    set box [$inst getBBox]
    if {$pin_y < [lindex [center $box] 1]} {
        set y [expr {[$box yMin] / double($dbu) - 2 * $row_height}]
        set direction -1
    } else {
        set y [expr {[$box yMax] / double($dbu) + 2 * $row_height}]
        set direction 1
    }
    lappend groups [list sram_${projection}_$slot [list $x $y] $direction {}]
}

# output formatter and configuration path; the configuration path holds most of the cmd_clk registers
foreach {group prefix clocks} {output u_output. {} config u_config. {cmd_clk cmd_clk clk}} {
    set cells [lsearch -all -inline -glob -index 0 $placed *$prefix*]
    if {[llength $cells] == 0} {
        error "no cells of $prefix found for the spare group $group"
    }
    lappend groups [list $group [centroid $cells] 1 $clocks]
}

# one cell, placed at the next slot of its group's rows
proc add_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for the spare $name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    set width [expr {[$master getWidth] / double($::dbu)}]
    if {$::cursor_x + $width > $::row_end} {
        set ::cursor_x [expr {$::row_end - $::row_width}]
        set ::cursor_y [expr {$::cursor_y + $::direction * $::row_height}]
    }
    $inst setLocation [expr {round($::cursor_x * $::dbu)}] [expr {round($::cursor_y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set ::cursor_x [expr {$::cursor_x + $width}]
    return $inst
}

# inputs of a group onto tie cells, at most eight on each
proc tie_inputs {group level iterms} {
    set master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set output [expr {$level eq "low" ? "L_LO" : "L_HI"}]
    set kind [expr {$level eq "low" ? "tielo" : "tiehi"}]
    set ties {}
    for {set first 0} {$first < [llength $iterms]} {incr first $::tie_fanout} {
        set index [llength $ties]
        set tie [add_cell spare_${group}_${kind}_$index $master]
        set net [odb::dbNet_create $::block spare_${group}_${level}_$index]
        [$tie findITerm $output] connect $net
        foreach iterm [lrange $iterms $first [expr {$first + $::tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend ties $tie
    }
    return $ties
}

set row_width 40.0
set untouched {}
set flops 0
foreach group $groups {
    lassign $group name point direction clocks
    lassign $point x y
    set row_end [expr {$x + $row_width / 2}]
    set cursor_x [expr {$x - $row_width / 2}]
    set cursor_y [expr {$direction < 0 ? $y - $row_height : $y}]

    set low {}
    set high {}
    foreach {kind master count} $spare_gates {
        for {set n 0} {$n < $count} {incr n} {
            set inst [add_cell spare_${name}_${kind}_$n $master]
            lappend untouched $inst
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend low $iterm
                }
            }
        }
    }

    # flops on their clock, which the tree builder then reaches; data, scan data and scan enable low, reset off
    set n 0
    foreach clock $clocks {
        set inst [add_cell spare_${name}_flop_$n $spare_flop]
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        foreach pin {D SCD SCE} {
            lappend low [$inst findITerm $pin]
        }
        lappend high [$inst findITerm RESET_B]
        incr n
        incr flops
    }

    lappend untouched {*}[tie_inputs $name low $low] {*}[tie_inputs $name high $high]
    puts [format "spares: group %s at (%.1f, %.1f)" $name $x $y]
}
global_connect

# the repair steps leave the gates and ties alone; the flops stay free, since the tree builder stops on a clock
# sink that may not be touched
set_dont_touch [get_cells [lmap inst $untouched {$inst getName}]]

set spares [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]
set ties [llength [lsearch -all -glob $spares *_tie??_*]]
set area 0.0
foreach name $spares {
    set master [[$block findInst $name] getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "stage: spares, %d cells (%d flops) in %d groups, %d tie cells, %.0f um2" \
    [expr {[llength $spares] - $ties}] $flops [llength $groups] $ties $area]
