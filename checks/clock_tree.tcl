set faults {}
proc fail {message} {
    lappend ::faults $message
    puts "FAIL: $message"
}

# one corner per session, since with both loaded the fast corner's arrivals take slow delays
set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set liberty_names {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $liberty_names $corner]} {
    error "unknown corner $corner"
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
foreach name [dict get $liberty_names $corner] {
    read_liberty $platform/lib/$name.lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(CLOCK_TOP)} {
    fail "the database holds [$block getName], not the design's top $::env(CLOCK_TOP)"
}

# functional mode with the built tree; arrivals are compared without the constraints' derates
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(CLOCK_SPEF)

set clocks {clk cmd_clk}
set register_arrivals {}

# two SRAMs for each slot of the design, one of each projection
set sram_count $::env(CLOCK_SRAMS)
if {![string is integer -strict $sram_count] || $sram_count <= 0} {
    fail "no SRAM count for the design, only '$sram_count'"
    set sram_count 0
}
set sections {}
proc section {name lines} {
    dict set ::sections $name $lines
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        return ""
    }
    return $value
}

proc is_macro {inst} {
    return [expr {[get_property $inst is_memory] || [get_property $inst is_macro]}]
}

# walk of each tree from its port: buffers, inverters and clock gates pass the clock on, and register or SRAM
# clock pins end it
set tree_cells {}
set tree_pins {}
set sinks {}
set others {}
proc walk {clock net depth} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_property $pin instance]
        set cell [get_property $inst liberty_cell]
        lappend ::tree_pins $pin
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                || [get_property $cell is_clock_gate])} {
            dict set ::tree_cells [get_full_name $inst] [list $clock [get_name $cell] $depth \
                [get_property $cell is_clock_gate] $inst]
            foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
                lappend ::tree_pins $output
                walk $clock [get_nets -quiet -of_objects $output] [expr {$depth + 1}]
            }
        } elseif {[get_property $pin is_register_clock]} {
            lappend ::sinks [list $clock $pin $depth [is_macro $inst]]
        } else {
            lappend ::others [get_full_name $pin]
        }
    }
}
foreach clock $clocks {
    walk $clock [get_nets -of_objects [get_ports $clock]] 0
}
if {[llength $others] > 0} {
    fail "[llength $others] pins on the clock trees are neither register clocks nor tree cells, first [lindex $others 0]"
}

# insertion delay at the register clock pins, macros apart, and the bounds on the spread of each clock
set spread_bounds {slow {clk 0.20 cmd_clk 0.10}}
set lines [list [format "%-8s  %9s  %7s  %7s  %7s  %9s" clock registers "min ns" "mean ns" "max ns" "spread ns"]]
foreach clock $clocks {
    set values {}
    set missing {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_macro [get_property $pin instance]]} {
            continue
        }
        set value [arrival $pin]
        if {$value eq ""} {
            lappend missing [get_full_name $pin]
        } else {
            lappend values $value
            dict lappend register_arrivals $clock [list $value $pin]
        }
    }
    if {[llength $missing] > 0} {
        fail "$clock: [llength $missing] register clock pins have no arrival, first [lindex $missing 0]"
    }
    if {[llength $values] == 0} {
        fail "$clock: no register clock pin has an arrival"
        continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set insertion $clock [list $low $mean $high]
    lappend lines [format "%-8s  %9d  %7.3f  %7.3f  %7.3f  %9.3f" $clock [llength $values] $low $mean $high \
        [expr {$high - $low}]]
    if {[dict exists $spread_bounds $corner $clock] && $high - $low > [dict get $spread_bounds $corner $clock]} {
        fail [format "%s spread %.3f ns at the %s corner, over its bound of %.2f ns" $clock [expr {$high - $low}] \
            $corner [dict get $spread_bounds $corner $clock]]
    }
}
if {[llength $lines] == 1 + [llength $clocks]} {
    section "insertion delay at the register clock pins" $lines
}

# the latest leaf cells of each tree, with the gate above them and the net on their way from the port whose route
# runs furthest over its span, which marks a detour round the SRAMs
set dbu [$block getDbUnitsPerMicron]
set tree_pin_names {}
foreach pin $tree_pins {
    dict set tree_pin_names [get_full_name $pin] 1
}
set leaf_count 5
set leaf_faults [llength $faults]
set lines [list [format "%-8s  %-22s  %5s  %9s  %-22s  %9s  %7s  %s" clock leaf sinks "latest ns" \
    "most detoured net" "routed um" "span um" gate]]
foreach clock $clocks {
    if {![dict exists $register_arrivals $clock]} {
        fail "$clock: no register clock arrivals for its latest leaf cells"
        continue
    }
    set leaves {}
    foreach entry [lsort -real -decreasing -index 0 [dict get $register_arrivals $clock]] {
        lassign $entry value pin
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
            fail "[get_full_name $pin] has no driving cell"
            break
        }
        set leaf [get_full_name [get_property $driver instance]]
        if {![dict exists $leaves $leaf]} {
            if {[dict size $leaves] == $leaf_count} {
                break
            }
            dict set leaves $leaf [list $value $pin]
        }
    }

    dict for {leaf entry} $leaves {
        lassign $entry value pin
        set leaf_sinks [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "is_register_clock"]]
        set gate none
        set detour {}
        while 1 {
            set net [get_nets -of_objects $pin]
            set db_net [$block findNet [get_full_name $net]]
            if {$db_net eq "NULL"} {
                fail "net [get_full_name $net] of the $clock tree is not in the database"
                break
            }
            set wire [$db_net getWire]
            set routed [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
            set box [$db_net getTermBBox]
            set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
            if {$detour eq "" || $routed - $span > [lindex $detour 1] - [lindex $detour 2]} {
                set detour [list [get_full_name $net] $routed $span]
            }

            # up to the cell that drives the net, and on from its input on the tree
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] == 0} {
                break
            }
            set inst [get_property $driver instance]
            if {$gate eq "none" && [get_property [get_property $inst liberty_cell] is_clock_gate]} {
                set gate [get_full_name $inst]
            }
            set pin ""
            foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                if {[dict exists $tree_pin_names [get_full_name $input]]} {
                    set pin $input
                }
            }
            if {$pin eq ""} {
                fail "tree cell [get_full_name $inst] has no clock input on the $clock tree"
                break
            }
        }
        if {$detour ne ""} {
            lappend lines [format "%-8s  %-22s  %5d  %9.3f  %-22s  %9.0f  %7.0f  %s" $clock $leaf \
                $leaf_sinks $value {*}$detour $gate]
        }
    }
}
if {[llength $faults] == $leaf_faults} {
    section "latest leaf cells" $lines
}

# the earliest and latest registers of each clock, with their way from the port: the region driver, the clock gate
# nearest above and the buffers below the driver
set end_count 3
set end_faults [llength $faults]
set lines [list [format "%-8s  %-64s  %7s  %-12s  %-32s  %7s  %s" clock register "ns" "place um" "region driver" \
    buffers gate]]
foreach clock $clocks {
    if {![dict exists $register_arrivals $clock]} {
        continue
    }
    set ordered [lsort -real -index 0 [dict get $register_arrivals $clock]]
    foreach entry [concat [lrange $ordered 0 [expr {$end_count - 1}]] [lrange $ordered end-[expr {$end_count - 1}] end]] {
        lassign $entry value pin
        set db_inst [$block findInst [get_full_name [get_property $pin instance]]]
        lassign [$db_inst getLocation] x y
        set driver none
        set gate none
        set buffers 0
        set at $pin
        while {$driver eq "none"} {
            set output [get_pins -quiet -of_objects [get_nets -of_objects $at] -filter "direction == output"]
            if {[llength $output] != 1} {
                fail "[get_full_name $pin] has no region driver on its way from $clock"
                break
            }
            set inst [get_property $output instance]
            set name [get_full_name $inst]
            if {[string match clkbuf_region_* $name]} {
                set driver $name
            } elseif {[get_property [get_property $inst liberty_cell] is_clock_gate]} {
                if {$gate eq "none"} {
                    set gate $name
                }
            } else {
                incr buffers
            }
            set at ""
            foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                if {[dict exists $tree_pin_names [get_full_name $input]]} {
                    set at $input
                }
            }
            if {$at eq ""} {
                fail "tree cell $name has no clock input on the $clock tree"
                break
            }
        }
        lappend lines [format "%-8s  %-64s  %7.3f  %-12s  %-32s  %7d  %s" $clock [get_full_name $pin] $value \
            [format "%.0f, %.0f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $driver $buffers $gate]
    }
}
if {[llength $faults] == $end_faults} {
    section "earliest and latest registers" $lines
}

# each SRAM clock against the registers that capture its read data, found from its A_DOUT pins
set sram_margin 0.10
set macros [get_cells -quiet * -filter "ref_name == $sram_master"]
if {[llength $macros] != $sram_count} {
    fail "[llength $macros] instances of $sram_master, not $sram_count"
}
set lines [list [format "%-12s  %8s  %9s  %11s  %9s  %9s  %s" slot "A_CLK ns" registers "earliest ns" \
    "latest ns" "margin ns" order]]
set sram_rows 0
set sram_later 0
set least_margin ""
foreach macro $macros {
    set name [get_full_name $macro]
    regsub {\.u_slot\.u_sram\.u_macro$} $name {} slot
    set pin [get_pins -quiet -of_objects $macro -filter "is_register_clock"]
    if {[llength $pin] != 1} {
        fail "$name has [llength $pin] clock pins with a clock"
        continue
    }
    set sram_arrival [arrival $pin]
    if {$sram_arrival eq ""} {
        fail "[get_full_name $pin] has no arrival"
        continue
    }

    set readers {}
    set unread 0
    foreach output [get_pins -of_objects $macro -filter "direction == output"] {
        if {![string match A_DOUT* [get_name $output]]} {
            continue
        }
        set found 0
        foreach endpoint [get_fanout -from $output -endpoints_only] {
            set inst [get_property $endpoint instance]
            if {[get_full_name $inst] eq $name} {
                continue
            }
            dict set readers [get_full_name $inst] $inst
            set found 1
        }
        if {!$found} {
            incr unread
        }
    }
    if {$unread > 0} {
        fail "$name: $unread read data bits reach no register"
    }
    set values {}
    foreach inst [dict values $readers] {
        set value [arrival [get_pins -quiet -of_objects $inst -filter "is_register_clock"]]
        if {$value eq ""} {
            fail "$name: read register [get_full_name $inst] has no clock arrival"
        } else {
            lappend values $value
        }
    }
    if {[llength $values] == 0} {
        fail "$name: no read register with a clock arrival"
        continue
    }

    # the rule: the SRAM clock arrives at least the bound before the earliest of its read registers
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set margin [expr {$earliest - $sram_arrival}]
    if {$least_margin eq "" || $margin < $least_margin} {
        set least_margin $margin
    }
    if {$margin >= $sram_margin} {
        set order "earlier than all"
    } elseif {$margin >= 0} {
        set order "UNDER the bound"
        incr sram_later
        fail [format "%s clock arrives at %.3f ns, only %.3f ns before its earliest read register, under %.2f ns" \
            $name $sram_arrival $margin $sram_margin]
    } else {
        set order [expr {$sram_arrival > $latest ? "LATER than all" : "LATER than some"}]
        incr sram_later
        fail [format "%s clock arrives at %.3f ns, %.3f ns after its earliest read register" $name $sram_arrival \
            [expr {-$margin}]]
    }
    lappend lines [format "%-12s  %8.3f  %9d  %11.3f  %9.3f  %9.3f  %s" $slot $sram_arrival [llength $values] \
        $earliest $latest $margin $order]
    incr sram_rows
}
if {$sram_rows == $sram_count} {
    section "SRAM clock against its read registers" $lines
}

# worst slew over every pin of the trees, and over the sinks alone
set worst {all {0.0 ""} sinks {0.0 ""}}
set sink_pins [lmap sink $sinks {lindex $sink 1}]
foreach {kind pins} [list all $tree_pins sinks $sink_pins] {
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && $value > [lindex [dict get $worst $kind] 0]} {
                dict set worst $kind [list $value [get_full_name $pin]]
            }
        }
    }
}
set worst_slew [lindex [dict get $worst all] 0]
set slew_bounds {slow 0.30}
if {[dict exists $slew_bounds $corner] && $worst_slew > [dict get $slew_bounds $corner]} {
    fail [format "clock slew %.3f ns at %s at the %s corner, over its bound of %.2f ns" $worst_slew \
        [lindex [dict get $worst all] 1] $corner [dict get $slew_bounds $corner]]
}
if {[lindex [dict get $worst all] 1] ne "" && [lindex [dict get $worst sinks] 1] ne ""} {
    section "worst clock slew" [list \
        [format "%-26s  %.3f ns at %s" "any pin of the trees" {*}[dict get $worst all]] \
        [format "%-26s  %.3f ns at %s" "register and SRAM clocks" {*}[dict get $worst sinks]]]
}

# buffers by cell, levels and clock gates
set counts {}
set gates {}
foreach {inst entry} $tree_cells {
    lassign $entry clock cell depth gate object
    if {$gate} {
        dict set gates $inst [list $clock $cell $object]
    } else {
        dict incr counts "$clock $cell"
    }
}
set lines [list [format "%-8s  %-16s  %5s" clock cell count]]
foreach key [lsort [dict keys $counts]] {
    lappend lines [format "%-8s  %-16s  %5d" {*}$key [dict get $counts $key]]
}
if {[dict size $counts] > 0} {
    section "tree buffers" $lines
}

set lines [list [format "%-8s  %-9s  %6s  %10s" clock sinks sinks "max levels"]]
foreach clock $clocks {
    foreach kind {registers SRAMs} {
        set depths {}
        foreach sink $sinks {
            lassign $sink sink_clock pin depth macro
            if {$sink_clock eq $clock && $macro == ($kind eq "SRAMs")} {
                lappend depths $depth
            }
        }
        if {[llength $depths] > 0} {
            lappend lines [format "%-8s  %-9s  %6d  %10d" $clock $kind [llength $depths] \
                [tcl::mathfunc::max {*}$depths]]
        }
    }
}
if {[llength $lines] > 1} {
    section "levels from the clock port, clock gates counted" $lines
}

set lines [list [format "%-54s  %-8s  %-14s  %9s  %s" gate clock cell registers "GCLK ns"]]
foreach inst [lsort [dict keys $gates]] {
    lassign [dict get $gates $inst] clock cell object
    set output [get_pins -of_objects $object -filter "direction == output"]
    set registers 0
    foreach pin [get_fanout -from $output -endpoints_only] {
        incr registers [get_property $pin is_register_clock]
    }
    set gated [arrival $output]
    if {$gated eq ""} {
        fail "clock gate $inst has no arrival at its output"
        continue
    }
    lappend lines [format "%-54s  %-8s  %-14s  %9d  %7.3f" $inst $clock $cell $registers $gated]
}
if {[llength $lines] == 1 + [dict size $gates]} {
    section "clock gates" $lines
}

# The distribution ahead of the trees, found by the flow's cell names: pin buffers, the trunk's splits and turns,
# the region drivers with the registers below each, the SRAM taps and the balancing buffers.
proc tree_registers {net} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend pins $pin
        } else {
            set output [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == output"]
            if {[llength $output] == 1} {
                lappend pins {*}[tree_registers [get_nets -quiet -of_objects $output]]
            }
        }
    }
    return $pins
}
set lines [list [format "%-34s  %-14s  %-14s  %8s  %8s  %9s  %s" cell kind "place um" "in ns" "out ns" "slew ns" \
    "registers below, earliest to latest ns"]]
set kinds {clkbuf_pin_* "pin buffer" clkbuf_split_* "trunk split" clkbuf_trunk_* "trunk turn" \
    clkbuf_cross_* "stack crossing" clkbuf_far_* "far side" clkbuf_region_* "region driver" clkbuf_tap_* "SRAM tap" \
    clkbuf_balance_* "balancing"}
set distribution_count 0
foreach {pattern kind} $kinds {
    foreach cell [lsort [lmap object [get_cells -quiet $pattern] {get_full_name $object}]] {
        set inst [get_cells $cell]
        set db_inst [$block findInst $cell]
        lassign [$db_inst getLocation] x y
        set input [get_pins $cell/A]
        set output [get_pins $cell/X]
        set below ""
        if {$kind eq "region driver"} {
            set values {}
            foreach pin [tree_registers [get_nets -of_objects $output]] {
                set value [arrival $pin]
                if {$value ne ""} {
                    lappend values $value
                }
            }
            if {[llength $values] > 0} {
                set below [format "%d, %.3f to %.3f" [llength $values] [tcl::mathfunc::min {*}$values] \
                    [tcl::mathfunc::max {*}$values]]
            }
        }
        set in [arrival $input]
        set out [arrival $output]
        if {$in eq "" || $out eq ""} {
            fail "distribution cell $cell has no arrival"
            continue
        }
        lappend lines [format "%-34s  %-14s  %-14s  %8.3f  %8.3f  %9.3f  %s" $cell \
            "$kind [get_name [get_property $inst liberty_cell]]" \
            [format "%.0f, %.0f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] $in $out \
            [get_property $input slew_max_rise] $below]
        incr distribution_count
    }
}
if {[llength [get_cells -quiet clkbuf_region_*]] == 0} {
    fail "no region driver (clkbuf_region_*) in the layout"
} elseif {$distribution_count == [llength $lines] - 1} {
    section "clock distribution ahead of the trees" $lines
}

# Clock nets routed round the SRAM stack. A net's span is the rectilinear spanning tree of its pins; its route
# may pass a gap of row N, the passage above it, the strip by the notch or the west end of row N on its way, and a
# longer route, by more than the bound, has gone round the stack.
set detour_bound 250.0
proc spanning_tree {points} {
    set count [llength $points]
    set total 0
    set reached [lrepeat $count 0]
    set distance [lrepeat $count Inf]
    lset reached 0 1
    set current 0
    for {set step 1} {$step < $count} {incr step} {
        lassign [lindex $points $current] cx cy
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $reached $i]} {
                continue
            }
            lassign [lindex $points $i] x y
            lset distance $i [expr {min([lindex $distance $i], abs($x - $cx) + abs($y - $cy))}]
            if {$best < 0 || [lindex $distance $i] < [lindex $distance $best]} {
                set best $i
            }
        }
        lset reached $best 1
        set total [expr {$total + [lindex $distance $best]}]
        set current $best
    }
    return $total
}
set detours {}
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            fail "clock net [$net getName] has no route"
        }
        continue
    }
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[[$iterm getInst] getBBox] ll] x y
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
    }
    set routed [expr {[$wire getLength] / double($dbu)}]
    set span [expr {[spanning_tree $points] / double($dbu)}]
    lappend detours [list [$net getName] $routed $span [expr {$routed - $span}]]
}
set detours [lsort -real -decreasing -index 3 $detours]
set detoured_count 0
set lines [list [format "%-46s  %9s  %7s  %9s" net "routed um" "span um" "excess um"]]
foreach entry $detours {
    lassign $entry name routed span excess
    if {$excess > $detour_bound} {
        incr detoured_count
        fail [format "clock net %s is routed %.0f um for a span of %.0f um, round the SRAM stack" $name $routed $span]
    }
}
foreach entry [lrange $detours 0 4] {
    lappend lines [format "%-46s  %9.0f  %7.0f  %9.0f" {*}$entry]
}
if {$clock_nets == 0} {
    fail "no clock net in the database"
} else {
    lappend lines [format "%d clock nets, %d over the bound of %.0f um" $clock_nets $detoured_count $detour_bound]
    section "clock nets furthest over their span" $lines
}

# the report, which must hold every section
set required {
    "insertion delay at the register clock pins"
    "latest leaf cells"
    "earliest and latest registers"
    "SRAM clock against its read registers"
    "worst clock slew"
    "tree buffers"
    "levels from the clock port, clock gates counted"
    "clock gates"
    "clock distribution ahead of the trees"
    "clock nets furthest over their span"
}
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree of $::env(CLOCK_TOP), revision $::env(CLOCK_REVISION) ($::env(CLOCK_DB)), corner $corner"
puts $report "Parasitics $::env(CLOCK_SPEF), mode func, rising-edge arrivals without derates"
foreach name $required {
    puts $report ""
    puts $report $name
    if {![dict exists $sections $name]} {
        fail "report section '$name' is missing"
        puts $report "MISSING"
        continue
    }
    foreach line [dict get $sections $name] {
        puts $report "  $line"
    }
}
close $report

set clk {0 0 0}
set cmd_clk {0 0 0}
if {[info exists insertion] && [dict exists $insertion clk]} {
    set clk [dict get $insertion clk]
}
if {[info exists insertion] && [dict exists $insertion cmd_clk]} {
    set cmd_clk [dict get $insertion cmd_clk]
}
if {$least_margin eq ""} {
    set least_margin 0.0
}
puts [format "clock: %s %s %s, clk %.3f to %.3f ns (spread %.3f, mean %.3f), cmd_clk spread %.3f ns, %d of %d SRAM clocks at least %.2f ns before their earliest read register (least margin %.3f ns), worst tree slew %.3f ns, %d clock nets round the SRAM stack, %d faults" \
    $::env(CLOCK_TOP) $::env(CLOCK_REVISION) $corner [lindex $clk 0] [lindex $clk 2] \
    [expr {[lindex $clk 2] - [lindex $clk 0]}] [lindex $clk 1] [expr {[lindex $cmd_clk 2] - [lindex $cmd_clk 0]}] [expr {$sram_rows - $sram_later}] \
    $sram_count $sram_margin $least_margin $worst_slew $detoured_count [llength $faults]]
if {[llength $faults] > 0} {
    exit 1
}
