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

# functional mode with the built tree; arrivals are compared without the constraints' derates
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef $::env(CLOCK_SPEF)

set clocks {clk cmd_clk}
set register_arrivals {}
set sram_count 8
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

# insertion delay at the register clock pins, macros apart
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
}
if {[llength $lines] == 1 + [llength $clocks]} {
    section "insertion delay at the register clock pins" $lines
}

# the latest leaf cells of each tree, with the gate above them and the net on their way from the port whose route
# runs furthest over its span, which marks a detour round the SRAMs
set block [ord::get_db_block]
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

# each SRAM clock against the registers that capture its read data, found from its A_DOUT pins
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

    # the rule: the SRAM clock arrives no later than the earliest of its read registers
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set margin [expr {$earliest - $sram_arrival}]
    if {$least_margin eq "" || $margin < $least_margin} {
        set least_margin $margin
    }
    if {$sram_arrival <= $earliest} {
        set order "earlier than all"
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

# the report, which must hold every section
set required {
    "insertion delay at the register clock pins"
    "latest leaf cells"
    "SRAM clock against its read registers"
    "worst clock slew"
    "tree buffers"
    "levels from the clock port, clock gates counted"
    "clock gates"
}
set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock tree of revision $::env(CLOCK_REVISION) ($::env(CLOCK_DB)), corner $corner"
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
if {[info exists insertion] && [dict exists $insertion clk]} {
    set clk [dict get $insertion clk]
}
if {$least_margin eq ""} {
    set least_margin 0.0
}
puts [format "clock: %s %s, clk %.3f to %.3f ns (mean %.3f), %d of %d SRAM clocks no later than their earliest read register (least margin %.3f ns), worst tree slew %.3f ns, %d faults" \
    $::env(CLOCK_REVISION) $corner [lindex $clk 0] [lindex $clk 2] [lindex $clk 1] \
    [expr {$sram_rows - $sram_later}] $sram_count $least_margin $worst_slew [llength $faults]]
if {[llength $faults] > 0} {
    exit 1
}
