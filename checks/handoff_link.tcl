set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set top $::env(HANDOFF_TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set view ${top}_${mode}_$corner

# the kit's cells are read for the drivers that the constraints name
read_lef $platform/lef/sg13g2_tech.lef
read_lef $folder/$top.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $folder/$view.lib

# a top with one port for each signal pin of the abstract, wired straight to the block
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "the abstract has no macro $top"
}
set buses {}
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    dict set pins $name $direction
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
        dict set directions $base $direction
    } else {
        dict set buses $name {}
        dict set directions $name $direction
    }
}
file mkdir $work
set top_file $work/${top}_top_${mode}_$corner.v
set out [open $top_file w]
puts $out "module ${top}_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  $top u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design ${top}_top

set faults {}

# the abstract's pins and the view's, by name and direction
set cell [get_lib_cells $view/$top]
set view_pins {}
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_bundle]} {
        continue
    }
    dict set view_pins [get_name $port] [get_property $port direction]
}
dict for {name direction} $pins {
    if {![dict exists $view_pins $name]} {
        lappend faults "pin $name of the abstract is not in the $view view"
    } elseif {[dict get $view_pins $name] ne $direction} {
        lappend faults "pin $name is $direction in the abstract and [dict get $view_pins $name] in the $view view"
    }
}
dict for {name direction} $view_pins {
    if {![dict exists $pins $name]} {
        lappend faults "pin $name of the $view view is not in the abstract"
    }
}

# every pin of the instance is linked and on a net of the top
set instance [[ord::get_db_block] findInst u_block]
foreach iterm [$instance getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
        lappend faults "pin u_block/$name is not connected"
    }
    if {[get_pins -quiet u_block/$name] eq ""} {
        lappend faults "pin u_block/$name is not linked to the $view view"
    }
}

# the block's pins must agree before the top can be timed
proc finish {faults} {
    foreach fault $faults {
        puts "handoff link: FAIL $fault"
    }
    if {[llength $faults]} {
        exit 1
    }
}
if {[llength $faults]} {
    finish $faults
}

# the block's own constraints of this mode and corner; its crossing exceptions name registers that the view hides,
# so they stay inside the block
set kept {}
set left_out 0
foreach line [split [read [open $folder/${top}_${mode}_$corner.sdc]] "\n"] {
    if {[string match "*get_cells*" $line]} {
        incr left_out
        continue
    }
    lappend kept $line
}
set sdc_file $work/top_${mode}_$corner.sdc
set out [open $sdc_file w]
puts $out [join $kept "\n"]
close $out
read_sdc $sdc_file
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -loops}
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
    lappend faults "the top is not fully constrained:\n$unconstrained"
}

# worst setup and hold slack of the paths from each input and to each output, over every path group, and "-"
# where there is none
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

# the scan controls, which the shift view leaves free, are timed free as well
set free_ports {}
if {$mode eq "shift"} {
    set free_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $free_ports
    set free_rows [port_slacks $free_ports]
    set rows [lmap row $rows {
        set index [lsearch -exact -index 0 $free_rows [lindex $row 0]]
        expr {$index < 0 ? $row : [lindex $free_rows $index]}
    }]
}

# a pin in no arc of the view is untimed at the chip, unless its mode holds it constant; cmd_rst_n must have none
set in_arcs {}
foreach arcs [$cell timing_arc_sets] {
    foreach port [list [$arcs from] [$arcs to]] {
        if {$port ne "NULL"} {
            dict set in_arcs [get_name $port] 1
        }
    }
}
foreach pin [get_pins u_block/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq "cmd_rst_n"} {
        if {[dict exists $in_arcs $name]} {
            lappend faults "pin u_block/cmd_rst_n has arcs in the $view view"
        }
    } elseif {![dict exists $in_arcs $name] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend faults "pin u_block/$name is in no timing arc of the $view view"
    }
}

set out [open $work/view_${mode}_$corner.txt w]
foreach row $rows {
    puts $out [join $row " "]
}
close $out
puts [format "handoff link: %s, %d signal pins, %d constraint lines on the block's registers left out, %d ports timed" \
    $view [dict size $pins] $left_out [llength [lsearch -all -not -index 1 $rows -]]]
finish $faults
puts "handoff link: $view passed"
