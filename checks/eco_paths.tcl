# worst setup and hold slack at the registers that an ECO changed, one corner per session, with the sign-off's
# parasitics and derates
set corner $::env(ECO_PATHS_CORNER)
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
read_db $::env(ECO_PATHS_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc -mode $::env(ECO_PATHS_MODE) $::env(ECO_PATHS_SDC)
define_scene $corner -mode $::env(ECO_PATHS_MODE) -liberty [dict get $liberty_names $corner]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_PATHS_SPEF)

# registers as the ECO stage names them, and the spare flops that drive a load; a name that matches no register, or
# several, stops the session
set patterns {
    {u_config.u_registers.run_enable$*} {u_output.trig_data\[30\]$*} {u_output.trig_data\[31\]$*}
    {u_output.rdo_data\[30\]$*} {u_output.rdo_data\[31\]$*}
}
set registers {}
set matched {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        set q [[$inst findITerm Q] getNet]
        if {$q ne "NULL" && [llength [$q getITerms]] > 1} {
            lappend registers $inst
        }
        continue
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            lappend registers $inst
            dict incr matched $pattern
        }
    }
}
foreach pattern $patterns {
    if {![dict exists $matched $pattern] || [dict get $matched $pattern] != 1} {
        error "no single register matches $pattern"
    }
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    foreach pin {D SCD} {
        set path_pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/$pin"]
        if {[llength $path_pin] == 0} {
            error "no pin $pin on [$inst getName]"
        }
        foreach {side delay} {setup max hold min} {
            set paths [find_timing_paths -to $path_pin -path_delay $delay]
            set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
            dict set figures $side $slack
        }
        puts [format "eco paths: %-5s %-5s %-46s %-3s setup %7s ns, hold %7s ns" $::env(ECO_PATHS_MODE) $corner \
            [string map {\\ {}} [$inst getName]] $pin [dict get $figures setup] [dict get $figures hold]]
    }
}
