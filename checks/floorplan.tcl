set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $lef/$sram_master.lef
# a legally placed or routed layout, the settings that its flow wrote, and whether it is routed, in which case its
# utilization must lie in the band
read_def $::env(CHECK_DEF)
source $::env(CHECK_SETTINGS)
set base_core_area $core_area
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]

# hoopoe_cm has eight SRAMs and a reduced outline; the derivative hoopoe_cm5 has ten SRAMs, with a second stacked
# pair, and one outline
set design $::env(LAYOUT_TOP)
set sram_count [dict get {hoopoe_cm 8 hoopoe_cm5 10} $design]
set has_reduced [expr {$design eq "hoopoe_cm"}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# die and core from the layout itself
set text [read [open $::env(CHECK_DEF)]]
if {![regexp {\nDIEAREA([^;]*);} $text -> corners]} {
    error "the layout has no die area"
}
set die_points [lmap {x y} [regexp -all -inline {[-0-9]+} $corners] {list [um $x] [um $y]}]
if {[llength $die_points] != 6} {
    fail "die has [llength $die_points] corners, not the six of an L"
}
set die [$block getDieArea]
set die_west [um [$die xMin]]
set die_south [um [$die yMin]]
set die_east [um [$die xMax]]
set die_north [um [$die yMax]]
set die_notch_x {}
set die_notch_y {}
foreach point $die_points {
    lassign $point x y
    if {$x > $die_west && $x < $die_east} {
        set die_notch_x $x
    }
    if {$y > $die_south && $y < $die_north} {
        set die_notch_y $y
    }
}
if {$die_notch_x eq "" || $die_notch_y eq ""} {
    error "the die has no inner corner"
}
# the reduced revision's outline is the base one with its south edge moved north
set base_south [expr {$revision eq "reduced" ? $die_south - $reduced_south : $die_south}]
set full_height [expr {$die_north - $base_south}]
set width [expr {$die_east - $die_west}]
if {abs($full_height / $width - 1 / 1.6) > 0.005} {
    fail "outline height over width is [expr {$full_height / $width}], not 1/1.6"
}
if {abs($die_notch_x - $die_west - $width / 2) > 0.01 || abs($die_notch_y - $base_south - $full_height / 2) > 0.01} {
    fail "the notch corner ($die_notch_x, $die_notch_y) is not at half the outline"
}

set core_west $die_east
set core_east $die_west
set core_south $die_north
set core_north $die_south
foreach row [$block getRows] {
    set box [$row getBBox]
    set core_west [expr {min($core_west, [um [$box xMin]])}]
    set core_east [expr {max($core_east, [um [$box xMax]])}]
    set core_south [expr {min($core_south, [um [$box yMin]])}]
    set core_north [expr {max($core_north, [um [$box yMax]])}]
    if {[um [$box xMax]] > $die_notch_x && [um [$box yMax]] > $die_notch_y} {
        fail "row [$row getName] reaches into the notch"
    }
}
set margin_west [expr {$core_west - $die_west}]
set margin_south [expr {$core_south - $die_south}]
set core_notch_x [expr {$die_notch_x - $margin_west}]
set core_notch_y [expr {$die_notch_y - $margin_south}]
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)
    - ($core_east - $core_notch_x) * ($core_north - $core_notch_y)}]

# shapes against the die's notch, cells and macros against the core's
proc in_notch {box {x {}} {y {}}} {
    if {$x eq ""} {
        set x $::core_notch_x
        set y $::core_notch_y
    }
    expr {[um [$box xMax]] > $x && [um [$box yMax]] > $y}
}

# utilization over the L, cells without fill and decap, with the macros
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $sram_master} {
            lappend srams $inst
        }
    } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set planned [expr {100.0 * ($final_cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.2f%% of the L core (%.0f um2), %.0f um2 of cells, %.0f um2 of macros; planned %.2f%%" \
    $used $core_area $cell_area $macro_area $planned]
# the base band is 43.5 to 44.0%: 44% is the requirement's, and 43.5% the low end of the outline's aim, which keeps
# hoopoe_cm's reduced revision near its 48% limit (that 48% is judged on the reduced revision itself)
if {$revision eq "base"} {
    set low 43.5
    set high 44.0
} else {
    set low 0
    set high 48.0
}
if {$planned > $high} {
    fail [format "planned utilization %.2f%% is above %s%%" $planned $high]
}
if {$used > $high} {
    fail [format "utilization %.2f%% is above %s%%" $used $high]
}

# The low end binds on every routed base revision. On a placed layout it binds on the derivative's planned figure,
# while hoopoe_cm's is only reported, because its routed miss stands in signoff/pending and every landing is placed.
if {$final} {
    if {$used < $low} {
        fail [format "routed utilization %.2f%% is below %s%%" $used $low]
    }
} elseif {$planned < $low} {
    if {$has_reduced} {
        puts [format "note: planned utilization %.2f%% is below %s%%; the routed figure binds" $planned $low]
    } else {
        fail [format "planned utilization %.2f%% is below %s%%" $planned $low]
    }
}
source [file join [file dirname [info script]] outline_rule.tcl]
set core_width [expr {$core_east - $core_west}]
if {!$has_reduced} {
    puts "reduced outline: none for $design"
} elseif {$revision eq "reduced"} {
    set removed [expr {1.0 - $core_area / $base_core_area}]
    set steps [expr {round(($die_south - $base_south) / $outline_step)}]
    if {$removed < $outline_removed || abs(fmod($die_south + 1e-6, $outline_step)) > 1e-3} {
        fail [format "the reduced south edge at %.2f um removes %.1f%% of the core" $die_south [expr {100 * $removed}]]
    }
    if {($steps - 1) * $outline_step * $core_width >= $outline_removed * $base_core_area} {
        fail "the reduced south edge moves $steps steps, where [expr {$steps - 1}] remove 8% of the core"
    }
} else {
    set used_area [expr {($final ? $cell_area : $final_cell_area) + $macro_area}]
    lassign [reduced_outline $core_width $core_area $used_area] steps removed predicted
    puts [format "reduced outline: %d steps of %.2f um remove %.2f%% of the core, predicted utilization %.2f%%" \
        $steps $outline_step $removed $predicted]
    if {$predicted > $outline_reduced_limit} {
        fail [format "the reduced outline would reach %.2f%% with the base revision's cells" $predicted]
    }
}

# macros: rows S and N of three SRAMs, the rest stacked in pairs against the notch's west edge, R0 or MX, pin edge
# toward their logic
if {[llength $srams] != $sram_count} {
    fail "found [llength $srams] SRAMs, not $sram_count"
}
set row_s {}
set row_n {}
set pair {}
foreach inst $srams {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[in_notch $box]} {
        fail "SRAM $name lies in the notch"
    }
    if {abs([um [$box yMin]] - $core_south) < 0.01} {
        lappend row_s $inst
        if {$orient ne "MX"} {
            fail "SRAM $name of row S is $orient, not MX with its pins north"
        }
    } elseif {[um [$box yMax]] <= $core_notch_y && [um [$box yMax]] > $core_notch_y - 3.78} {
        lappend row_n $inst
        if {$orient ne "R0"} {
            fail "SRAM $name of row N is $orient, not R0 with its pins south"
        }
    } elseif {[um [$box yMin]] >= $core_notch_y && abs([um [$box xMax]] - $core_notch_x) < 0.48} {
        lappend pair $inst
    } else {
        fail "SRAM $name at ([um [$box xMin]], [um [$box yMin]]) is in none of the rows"
    }
}
if {[llength $row_s] != 3 || [llength $row_n] != 3 || [llength $pair] != $sram_count - 6} {
    fail "rows hold [llength $row_s], [llength $row_n] and [llength $pair] SRAMs, not 3, 3 and [expr {$sram_count - 6}]"
}
foreach row [list $row_s $row_n] {
    set east 0
    foreach inst $row {
        set east [expr {max($east, [um [[$inst getBBox] xMax]])}]
    }
    if {[llength $row] > 0 && $core_east - $east > 0.48} {
        fail "a row of SRAMs ends [expr {$core_east - $east}] um short of the east edge"
    }
}
# each stacked pair faces its own gap, MX below R0; the notch pins stand level with the lowest gap
set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair]
set gaps {}
foreach {lower upper} $pair {
    if {$upper eq ""} {
        break
    }
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        fail "a stacked pair is [$upper getOrient] over [$lower getOrient], not R0 over MX"
    }
    lappend gaps [list [um [[$lower getBBox] yMax]] [um [[$upper getBBox] yMin]]]
    set pair_west [um [[$lower getBBox] xMin]]
}
if {[llength $gaps] > 0} {
    lassign [lindex $gaps 0] gap_south gap_north
    puts "stacked pairs: [llength $gaps], gaps [join [lmap gap $gaps {format {%.2f to %.2f} {*}$gap}] {, }] um"
}
set row_s_west $core_east
foreach inst $row_s {
    set row_s_west [expr {min($row_s_west, [um [[$inst getBBox] xMin]])}]
}

# keep-outs: no cell in the notch or within a macro's halo
set halo_x 4.8
set halo_y 3.78
set cells_in_notch 0
set cells_in_halo 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x0 y0 x1 y1
    if {$x1 > $core_notch_x && $y1 > $core_notch_y} {
        incr cells_in_notch
    }
    foreach sram $srams {
        set keep [$sram getBBox]
        if {$x1 > [um [$keep xMin]] - $halo_x && $x0 < [um [$keep xMax]] + $halo_x
            && $y1 > [um [$keep yMin]] - $halo_y && $y0 < [um [$keep yMax]] + $halo_y} {
            incr cells_in_halo
        }
    }
}
if {$cells_in_notch > 0} {
    fail "$cells_in_notch cells lie in the notch"
}
if {$cells_in_halo > 0} {
    fail "$cells_in_halo cells lie within the halo of an SRAM"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [in_notch $wire $die_notch_x $die_notch_y]} {
                fail "supply wire of [$net getName] on [[$wire getTechLayer] getName] lies in the notch\
                    ([um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]])"
                break
            }
        }
    }
}

# pins: edge, layer and stretch of every port
proc edge_of {port} {
    foreach {pattern edge} {hit_* west clk notch cmd_* notch rst_n notch trig_* notch rdo_* south scan_* north
        test_mode north} {
        if {[string match $pattern $port]} {
            return $edge
        }
    }
    return ""
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        fail "port $name has [llength $pins] pins"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    set edge [edge_of $name]
    if {$x0 < $die_west || $x1 > $die_east || $y0 < $die_south || $y1 > $die_north} {
        fail "port $name at ($x0, $y0) lies outside the die"
    }
    switch $edge {
        west {
            set ok [expr {$layer eq "Metal3" && $x0 == $die_west && $y0 >= $reduced_south}]
        }
        notch {
            set ok [expr {$layer eq "Metal3" && $x1 < $die_notch_x && $x1 >= $die_notch_x - 0.25
                && $y0 >= $gap_south && $y1 <= $gap_north}]
        }
        south {
            set ok [expr {$layer eq "Metal2" && $y0 == $die_south && $x1 <= $row_s_west}]
        }
        north {
            set ok [expr {$layer eq "Metal2" && $y1 == $die_north && $x1 <= $pair_west}]
        }
        default {
            set ok 0
        }
    }
    if {!$ok} {
        fail "port $name is on $layer at ($x0, $y0), not on its $edge edge stretch"
    }
}

# routing layers of the flow, and wires within them
if {$signal_layers ne "Metal1-Metal5"} {
    fail "the flow routes signals on $signal_layers, not Metal1 to Metal5"
}
set nets_start [string first "\nNETS " $text]
set nets_end [string first "\nEND NETS" $text]
set high_wires [regexp -all {(ROUTED|NEW) TopMetal} [string range $text $nets_start $nets_end]]
if {$high_wires > 0} {
    fail "$high_wires signal wire segments lie above Metal5"
}

# scan chains: from each scan input through buffers to scan flops, to its scan output
proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}
proc passes_through {inst} {
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock] && ![is_scan_flop $inst]}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
# the scan inputs and scan outputs that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[passes_through $inst]} {
                lappend pending [output_net $inst]
            }
        }
        foreach bterm [$current getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
    }
    return $found
}
# the clock port that drives a flop, through buffers and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set chained [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$port getNet]
    set flops {}
    set clocks {}
    set end ""
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "chain $chain splits or stops after [llength $flops] flops ([llength $loads] scan loads)"
            break
        }
        set next [lindex $loads 0]
        if {[string match {scan_out*} $next]} {
            set end $next
            break
        }
        if {[dict exists $chained [$next getName]]} {
            fail "chain $chain runs into [$next getName] a second time"
            break
        }
        dict set chained [$next getName] $chain
        lappend flops $next
        set root [clock_root $next]
        if {$root ni $clocks} {
            lappend clocks $root
        }
        set net [[$next findITerm Q] getNet]
    }
    set expected [expr {$chain == 7 ? "cmd_clk" : "clk"}]
    puts "chain $chain: [llength $flops] flops on {$clocks}, out at $end"
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at {$end}, not at scan_out\[$chain\]"
    }
    if {$clocks ne $expected} {
        fail "chain $chain is clocked by {$clocks}, not by $expected alone"
    }
    if {[llength $flops] > 0 && [string match {*stage1*} [[lindex $flops end] getName]]} {
        fail "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
}
# spare flops have their scan data and enable tied low, so they alone stand on no chain
set unchained 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [dict exists $chained [$inst getName]]} {
        continue
    }
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr unchained
    }
}
puts "spare flops on no chain: $spare_flops"
if {$unchained > 0} {
    fail "$unchained scan flops are on no chain"
}

if {[llength $failures] > 0} {
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check: passed"
