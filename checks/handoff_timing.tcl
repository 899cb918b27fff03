set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set role [lindex [split $corner _] 0]

# the kit's cell and SRAM views that the sign-off timed with, and the block's own files
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_corners $role].lib
read_verilog $folder/hoopoe_cm.v
link_design hoopoe_cm
read_spef $folder/hoopoe_cm_$role.spef
read_sdc $folder/hoopoe_cm_${mode}_$role.sdc

# checks that the sign-off also times: recovery, removal and clock gating
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# every endpoint constrained and every net annotated
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unconstrained [string trim $unconstrained]
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "cannot read the parasitic annotation report:\n$annotation"
}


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
if {$unconstrained ne ""} {
    puts "handoff timing: FAIL $mode $corner is not fully constrained:\n$unconstrained"
}
foreach text [lrange $unbounded 0 19] {
    puts "handoff timing: FAIL $text"
}
if {$unconstrained ne "" || [llength $unbounded]} {
    exit 1
}
