# design, revision, folders and constraints from make
set top_module $::env(LAYOUT_TOP)
set revision $::env(LAYOUT_REVISION)
set build_dir $::env(LAYOUT_BUILD)
set netlist $::env(LAYOUT_NETLIST)
set sdc_file $::env(LAYOUT_SDC)
set shift_sdc_file $::env(LAYOUT_SHIFT_SDC)
set flow_dir [file dirname [info script]]

set_thread_count $::env(LAYOUT_THREADS)

# kit views, as the sign-off reads them: the layout flow's copy of the kit's LEF, Liberty and GDS
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $platform/lib/${sram_master}_fast_1p32V_m55C.lib]
set rcx_rules $platform/IHP_rcx_patterns.rules

# fill without decap cells, which break the kit's Metal1 rules
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# cells that the steps may not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# reading the views
proc read_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    read_lef $::sram_lef
    foreach lib [concat $::slow_libs $::fast_libs] {
        read_liberty $lib
    }
}

# both modes at both corners, as sign-off times them: scan paths get hold repair in shift mode
proc read_constraints {} {
    read_checked_sdc func $::sdc_file
    read_checked_sdc shift $::shift_sdc_file
    define_scene func_slow -mode func -liberty $::slow_libs
    define_scene func_fast -mode func -liberty $::fast_libs
    define_scene shift_slow -mode shift -liberty $::slow_libs
    define_scene shift_fast -mode shift -liberty $::fast_libs
    set_mode func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
        set_mode func
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    hook after_constraints
}

# signal routing on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the supplies
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
proc set_layers {} {
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# slew, load and fanout with a tenth of each limit in hand for the wires still to come; scan_en and test_mode
# are held by both modes (0 in func, 1 in shift), which would leave their nets and the clock gates' test enables
# unbuffered, so they are freed for this step alone
proc repair_design_free {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    repair_design -slew_margin 10 -cap_margin 10
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_en test_mode}]
    }
    set_mode func
}

# The sign-off extracts the slow corner with 1.12 times the capacitance of the kit's rules, which the flow's
# estimates and extraction take at their nominal values. The derivative's repairs and stage reports take that factor
# for the slow corner, and its hold repairs, which the fast corner binds, the nominal values. hoopoe_cm keeps the
# repairs of its release 1.4 layouts on the nominal values.
set slow_capacitance [dict get {hoopoe_cm 1.0 hoopoe_cm5 1.12} $top_module]
set estimate_capacitance $slow_capacitance

# hold repair; estimates without the slow corner's factor, made by the given command, stand for the repair
proc repair_hold {estimate args} {
    if {$::slow_capacitance != 1.0} {
        set ::estimate_capacitance 1.0
        hook estimate_rules
        {*}$estimate
    }
    repair_timing -hold {*}$args
    if {$::slow_capacitance != 1.0} {
        set ::estimate_capacitance $::slow_capacitance
        hook estimate_rules
        {*}$estimate
    }
}

# database of an earlier stage, with its constraints and layers
proc load_stage {name} {
    read_views
    read_db $::build_dir/$name.odb
    uplevel #0 source $::build_dir/settings.tcl
    set ::block [ord::get_db_block]
    read_constraints
    set_layers
}

# database of this stage, with its DEF and netlist where later steps read them
proc save_stage {name args} {
    write_db $::build_dir/$name.odb
    if {"def" in $args} {
        write_def $::build_dir/$name.def
    }
    if {"verilog" in $args} {
        write_verilog $::build_dir/$name.v
    }
}

# cell area without fill, and utilization of the L-shaped core with the macros
proc utilization {} {
    set dbu [$::block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {![$master isFiller] && ![string match sg13g2_decap_* [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells [expr {100.0 * ($cells + $macros) / $::revision_core_area}]]
}

# timing report of a stage, and its summary line
proc report_stage {name} {
    set report $::build_dir/reports/$name.rpt
    file mkdir [file dirname $report]
    report_tns > $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} >> $report
    report_checks -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded >> $report
    lassign [utilization] cells percent
    puts [format "slack: %s setup %.3f ns (tns %.2f ns), hold %.3f ns, cells %.0f um2, utilization %.2f%%" $name \
        [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] $cells $percent]
}

# scan flop that replaces each plain flop; the same pins plus SCD and SCE
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc scan_twin {master} {
    if {[dict exists $::scan_twins $master]} {
        return [dict get $::scan_twins $master]
    }
    return ""
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}]
}

# every object that a constraint names must exist, so each query of the SDC is checked while it is read
proc read_checked_sdc {mode file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::${query}_unchecked
        proc ::$query {args} [string map [list QUERY $query] {
            set found [QUERY_unchecked {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc -mode $mode $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::${query}_unchecked ::$query
    }
    if {$failed} {
        error $message
    }
}

# every endpoint constrained, every supply pin on its net, every macro legal; all faults are listed, then the
# stage fails
proc check_design {report} {
    set faults {}
    foreach mode {func shift} {
        set_mode $mode
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops > $report.$mode
        if {[file size $report.$mode] > 0} {
            lappend faults "timing setup of mode $mode is incomplete, see $report.$mode"
        }
    }
    set_mode func

    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type eq "POWER" && [$iterm getNet] ne [$::block findNet VDD]} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VDD"
            }
            if {$type eq "GROUND" && [$iterm getNet] ne [$::block findNet VSS]} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on VSS"
            }
        }
    }

    # the cells are not legal yet at every stage, so the grid is checked alone
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -floorplanning} message]} {
            lappend faults "grid of $net: $message"
        }
    }

    set die [$::block getDieArea]
    set dbu [$::block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
            || [$inst getOrient] ni {R0 MX}
            || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
            || ([$box xMax] > $::notch_x * $dbu && [$box yMax] > $::notch_y * $dbu)
            || [$box xMin] % 5 || [$box yMin] % 5} {
            lappend faults "macro [$inst getName] is not fixed in R0 or MX on the grid inside the die"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }

    if {[llength $faults] > 0} {
        foreach fault $faults {
            puts "check: $fault"
        }
        error "[llength $faults] faults in the design checks"
    }
    puts "check: constraints, supplies and macros pass"
}

# areas of the netlist's cells, of their scan twins over them, and of the macros; the final cell area adds the
# growth from the scanned netlist to the routed layout (tree, placement buffers, timing and hold repair, the
# delay cells at the SRAM inputs included), as measured on the routed layouts. hoopoe_cm keeps release 1.1's 12%.
# The derivative takes release 1.4's base revision, 632,030 um2 routed from 555,054 um2 of scanned netlist, with
# the spare cells, which came after release 1.1.
set layout_growth [dict get {hoopoe_cm 0.120 hoopoe_cm5 0.139} $top_module]

proc planned_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set scan_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        set twin [scan_twin [$master getName]]
        if {$twin ne ""} {
            set twin [[ord::get_db] findMaster $twin]
            set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
        }
    }
    set final_cell_area [expr {($cell_area + $scan_area) * (1.0 + $::layout_growth)}]
    return [list $cell_area $scan_area $macro_area $final_cell_area]
}

# steps of the place-and-route tool's own, kept apart from the flow
proc hook {name} {
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
        set file [file join $::env(LAYOUT_HOOKS) $name.tcl]
        if {[file exists $file]} {
            uplevel #0 [list source $file]
        }
    }
}
