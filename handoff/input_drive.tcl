# the setup slack of one input port with the chip's driver on the data port, on the clock port, on both or on
# neither (ideal ramps at given slews), timed from the netlist and parasitics of a hand-off
# folder or through its view under the small top of the hand-off check, so that the two can be set side by side
set folder $::env(INPUT_DRIVE_FOLDER)
set work $::env(INPUT_DRIVE_WORK)
set source $::env(INPUT_DRIVE_SOURCE)
set mode $::env(INPUT_DRIVE_MODE)
set corner $::env(INPUT_DRIVE_CORNER)
set port $::env(INPUT_DRIVE_PORT)
set clock $::env(INPUT_DRIVE_CLOCK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top $::env(INPUT_DRIVE_TOP)
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

if {$source eq "netlist"} {
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_corners $corner].lib
    read_verilog $folder/$top.v
    link_design $top
    read_spef $folder/${top}_$corner.spef
    set sdc_file $folder/${top}_${mode}_$corner.sdc
} else {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $folder/$top.lef
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty $folder/${top}_${mode}_$corner.lib
    read_verilog $work/${top}_top_${mode}_$corner.v
    link_design ${top}_top
    set sdc_file $work/top_${mode}_$corner.sdc
}

# the constraints without their driving cell, which each case sets again
set lines [split [read [open $sdc_file]] "\n"]
set driver [lsearch -inline $lines "set_driving_cell *"]
if {![regexp {^set_driving_cell -lib_cell (\S+) -pin (\S+) } $driver -> driver_cell driver_pin]} {
    error "$sdc_file has no driving cell line"
}
set out [open $work/input_drive_$source.sdc w]
puts $out [join [lsearch -all -inline -not $lines "set_driving_cell *"] "\n"]
close $out
read_sdc $work/input_drive_$source.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc setup_slack {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max]
    if {![llength $paths]} {
        error "no setup path from $port"
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

# the chip's driver on the ports that the case names, and ideal ramps at the given slews on the others
set case $::env(INPUT_DRIVE_CASE)
lassign $::env(INPUT_DRIVE_SLEWS) port_slew clock_slew
foreach {name slew driven_in} [list $port $port_slew {both port} $clock $clock_slew {both clock}] {
    if {$case in $driven_in} {
        set_driving_cell -lib_cell $driver_cell -pin $driver_pin [get_ports $name]
    } else {
        set_input_transition $slew [get_ports $name]
    }
}
set slack [setup_slack $port]
puts [format "input drive: %s %s %s %s driven on %s: port slew %.5f ns, clock slew %.5f ns, setup slack %.5f ns" \
    $source $mode $corner $port $case [get_property [get_ports $port] slew_max_rise] \
    [get_property [get_ports $clock] slew_max_rise] $slack]
