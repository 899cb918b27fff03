# Setup of the cones that grow with NUM_SLOTS, on a placed database: the worst path into each register group of
# the cluster finders, the slot allocators, the declustering and the sorter, at the slow corner in mode func. The
# clocks are ideal before the tree; the scan muxes, clock gates, derates and uncertainty are those of the
# constraints, and the estimates take the sign-off's slow-corner capacitance (1.12 times the kit's rules).
source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(CONE_STAGE)
set report_dir $::env(CONE_DIR)

set ::estimate_capacitance 1.12
load_stage $stage
estimate_parasitics -placement
set_mode func

set units {
    finder_eta *u_eta_finder.*
    finder_phi *u_phi_finder.*
    allocator_eta *u_eta_allocator.*
    allocator_phi *u_phi_allocator.*
    declustering *u_declustering.*
    sorter *u_sorter.*
}

# a register group is the register name without its bit index and the synthesis suffix, such as group_base
proc register_group {name} {
    regsub {^(.*\.)?(u_(eta|phi)_(finder|allocator)|u_declustering|u_sorter)\.} $name {} stem
    regsub {\$_.*$} $stem {} stem
    regsub -all {\[[0-9]+\]} $stem {} stem
    return $stem
}

proc path_line {path} {
    set points [get_property $path points]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [expr {[llength $points] / 2}]
}

file mkdir $report_dir
set summary [open $report_dir/cones.txt w]
foreach {unit pattern} $units {
    set registers [get_cells -quiet $pattern -filter "is_sequential==true"]
    if {[llength $registers] == 0} {
        error "no registers match $pattern"
    }
    set groups [dict create]
    foreach cell $registers {
        dict lappend groups [register_group [get_full_name $cell]] $cell
    }
    set worst ""
    dict for {group cells} $groups {
        set paths [find_timing_paths -to $cells -path_delay max -group_path_count 1 -scenes func_slow]
        if {[llength $paths] == 0} {
            puts $summary [format "cone: %-14s %-22s %4d registers, no constrained path" $unit $group [llength $cells]]
            continue
        }
        lassign [path_line [lindex $paths 0]] slack start end stages
        puts $summary [format "cone: %-14s %-22s %4d registers, slack %7.3f ns, %2d cells, from %s to %s" \
            $unit $group [llength $cells] $slack $stages $start $end]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $cells]
        }
    }
    report_checks -to [lindex $worst 1] -path_delay max -scenes func_slow -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/$unit.rpt
    puts [format "cone: %s worst %.3f ns" $unit [lindex $worst 0]]
}
close $summary
puts [format "cone: %s, worst setup slack of every path %.3f ns" $stage [sta::worst_slack -max]]
