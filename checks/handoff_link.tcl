set folder $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $folder/hoopoe_cm.lef
read_liberty $folder/hoopoe_cm_$corner.lib

# a top with one port for each signal pin of the abstract, wired straight to the block
set master [[ord::get_db] findMaster hoopoe_cm]
if {$master eq "NULL"} {
    error "the abstract has no macro hoopoe_cm"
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
set top_file $work/hoopoe_cm_top_$corner.v
set out [open $top_file w]
puts $out "module hoopoe_cm_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
}
puts $out "  hoopoe_cm u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design hoopoe_cm_top

set faults {}

# the abstract's pins and the view's, by name and direction
set cell [get_lib_cells hoopoe_cm_$corner/hoopoe_cm]
set view_pins {}
foreach port [get_lib_pins -of_objects $cell] {
    if {[$port is_bus] || [$port is_bundle]} {
        continue
    }
    dict set view_pins [get_name $port] [get_property $port direction]
}
dict for {name direction} $pins {
    if {![dict exists $view_pins $name]} {
        lappend faults "pin $name of the abstract is not in the $corner view"
    } elseif {[dict get $view_pins $name] ne $direction} {
        lappend faults "pin $name is $direction in the abstract and [dict get $view_pins $name] in the $corner view"
    }
}
dict for {name direction} $view_pins {
    if {![dict exists $pins $name]} {
        lappend faults "pin $name of the $corner view is not in the abstract"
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
        lappend faults "pin u_block/$name is not linked to the $corner view"
    }
}

# the top's constraints: the block's clocks, its scan controls held low as in mode func, and a budget at every
# other port, so that every pin of the view must take part in a timing check or an arc
create_clock -name clk -period 8.3167 [get_ports clk]
create_clock -name cmd_clk -period 24.95 [get_ports cmd_clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set cmd_ports [get_ports {cmd_valid cmd_data[*] cmd_rst_n scan_in[7]}]
set clk_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk cmd_clk scan_en test_mode} && [lsearch -exact $cmd_ports $port] < 0} {
        lappend clk_inputs $port
    }
}
set_input_delay -clock clk 1.0 $clk_inputs
set_input_delay -clock cmd_clk 1.0 $cmd_ports
set_output_delay -clock clk 1.0 [get_ports -quiet {trig_* rdo_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock cmd_clk 1.0 [get_ports {scan_out[7]}]

with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -no_clock -loops}
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
    lappend faults "the top is not fully constrained:\n$unconstrained"
}

# a pin that is in no arc of the view is unconstrained at the chip, unless the top holds it constant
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
    if {![dict exists $in_arcs $name] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
        lappend faults "pin u_block/$name is in no timing arc of the $corner view"
    }
}

puts [format "handoff link: %s, %d signal pins, worst setup %.3f ns through the block" $corner [dict size $pins] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
foreach fault $faults {
    puts "handoff link: FAIL $fault"
}
if {[llength $faults]} {
    exit 1
}
puts "handoff link: $corner passed"
