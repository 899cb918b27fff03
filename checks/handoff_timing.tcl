set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set role [lindex [split $corner _] 0]

# the kit's cell and SRAM views that the sign-off timed with, and the block's own files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_corners $role].lib
read_verilog $folder/$top.v
link_design $top
read_spef $folder/${top}_$role.spef
read_sdc $folder/${top}_${mode}_$role.sdc

# checks that the sign-off also times: recovery, removal and clock gating
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

source [file join [file dirname [info script]] annotation.tcl]

# every endpoint constrained and every net annotated
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unconstrained [string trim $unconstrained]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
lassign [unannotated_loaded $annotation] unannotated open_outputs

# every path between two clocks ends under a crossing bound, and none of them has a hold check
set crossings 0
set unbounded {}
foreach from [all_clocks] {
    foreach to [all_clocks] {
        if {$from eq $to} {
            continue
        }
        foreach end [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
            incr crossings
            if {![$end is_path_delay]} {
                lappend unbounded "[get_name $from] to [get_name $to] at [get_full_name [$end pin]] has no bound"
            }
        }
        foreach end [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
            lappend unbounded "[get_name $from] to [get_name $to] at [get_full_name [$end pin]] is held to a hold check"
        }
    }
}

puts [format "handoff timing: %s %s setup %.6f hold %.6f unannotated %d crossings %d" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $unannotated $crossings]
puts "handoff timing: $open_outputs drivers without load and without parasitics left out"
if {$unconstrained ne ""} {
    puts "handoff timing: FAIL $mode $corner is not fully constrained:\n$unconstrained"
}
foreach text [lrange $unbounded 0 19] {
    puts "handoff timing: FAIL $text"
}

# worst setup and hold slack of the paths from each input and to each output, over every path group, and "-"
# where there is none, for the comparison with the views
proc port_slacks {ports} {
    set rows {}
    foreach port $ports {
        set flag [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set row [list [get_name $port]]
        foreach side {max min} {
            set slacks [lmap path [find_timing_paths $flag $port -path_delay $side -group_path_count 1 \
                -endpoint_path_count 1] {sta::time_sta_ui [$path slack]}]
            lappend row [expr {[llength $slacks] ? [format %.6f [tcl::mathfunc::min {*}$slacks]] : "-"}]
        }
        lappend rows $row
    }
    return $rows
}
set signal_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_name $port] ni {clk cmd_clk}} {
        lappend signal_ports $port
    }
}
set rows [port_slacks $signal_ports]

# the shift view leaves the scan controls free and holds none of the crossing exceptions, which name the block's
# registers, so the scan controls are timed here without either
if {$mode eq "shift"} {
    set free_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $free_ports
    foreach line [split [read [open $folder/${top}_${mode}_$role.sdc]] "\n"] {
        if {[string match "*get_cells*" $line]} {
            if {![regexp {^set_(max_delay|false_path) .*-from (\[[^]]*\]) -to (\[[^]]*\])$} $line -> kind from to]} {
                error "cannot take back the exception '$line'"
            }
            unset_path_exceptions [expr {[string match "* -hold *" $line] ? "-hold" : "-setup"}] \
                -from [uplevel #0 [list subst $from]] -to [uplevel #0 [list subst $to]]
        }
    }
    set free_rows [port_slacks $free_ports]
    set rows [lmap row $rows {
        set index [lsearch -exact -index 0 $free_rows [lindex $row 0]]
        expr {$index < 0 ? $row : [lindex $free_rows $index]}
    }]
}
set out [open $::env(HANDOFF_PORTS) w]
foreach row $rows {
    puts $out [join $row " "]
}
close $out

if {$unconstrained ne "" || [llength $unbounded]} {
    exit 1
}
