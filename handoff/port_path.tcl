# the late path to one port, one line for each pin from the clock port on: pin, cell, slew, delay and arrival in
# ns, so that the view writer's session and the netlist's timing can be set side by side
proc write_port_path {port file} {
    with_output_to_variable text [list report_checks -to [get_ports $port] -path_delay max \
        -format full_clock_expanded -fields {slew input_pin} -digits 5 -no_line_splits]
    set out [open $file w]
    set stages 0
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} $line -> slew delay arrival pin cell]} {
            continue
        }
        puts $out [format "%s %s %s %s %s" $pin $cell $slew $delay $arrival]
        incr stages
    }
    close $out
    if {$stages == 0} {
        error "no path to $port:\n$text"
    }
}

# run alone, the netlist, parasitics and stand-alone constraints of a hand-off folder at one mode and corner, as
# the hand-off check times them
if {[info exists ::env(PORT_PATH_FOLDER)]} {
    set folder $::env(PORT_PATH_FOLDER)
    set mode $::env(PORT_PATH_MODE)
    set corner $::env(PORT_PATH_CORNER)
    set top $::env(PORT_PATH_TOP)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
    set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    read_liberty $platform/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $sram_corners $corner].lib
    read_verilog $folder/$top.v
    link_design $top
    read_spef $folder/${top}_$corner.spef
    read_sdc $folder/${top}_${mode}_$corner.sdc
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    write_port_path $::env(PORT_PATH_PORT) $::env(PORT_PATH_OUT)
}
