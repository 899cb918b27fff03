source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set start_dir $::env(ECO_START)
set spef_dir $::env(ECO_SPEF_DIR)

read_views
read_db $start_dir/8_final.odb
source $start_dir/settings.tcl
file mkdir $build_dir
file copy -force $start_dir/settings.tcl $build_dir/settings.tcl
set block [ord::get_db_block]
read_constraints
set_layers

# sign-off parasitics of the start, slow corner
read_spef $spef_dir/slow_1p08V_125C.spef
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
    string map {\\ {}} $name
}

proc is_register {inst} {
    string match sg13g2_*df* [[$inst getMaster] getName]
}

# the one register whose name, without escapes, matches a pattern
proc find_register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [plain [$inst getName]]] && [is_register $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [plain [$inst getName]]/$pin has no net"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# inputs of the logic cone of a register's D pin, back to registers and ports, as {iterm net} pairs
proc cone_inputs {flop} {
    set inputs {}
    set seen {}
    set queue [list [$flop findITerm D]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue iterm]
        set net [$iterm getNet]
        set source [driver $net]
        if {$source eq "NULL" || [is_register [$source getInst]]} {
            lappend inputs [list $iterm $net]
            continue
        }
        set inst [$source getInst]
        if {[$inst getName] in $seen} {
            continue
        }
        lappend seen [$inst getName]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend queue $input
            }
        }
    }
    return $inputs
}

# the pins of a cone that a net reaches, exactly one expected
proc cone_pin {flop net} {
    set pins [lsearch -all -inline -index 1 [cone_inputs $flop] $net]
    if {[llength $pins] != 1} {
        error "eco: [llength $pins] pins of the cone of [plain [$flop getName]] read [$net getName]"
    }
    return [lindex $pins 0 0]
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc mean_location {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [location $inst] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# registers and nets of the change
set sorter_word_30 [find_register {u_sorter.trigger_word\[30\]$*}]
set sorter_word_31 [find_register {u_sorter.trigger_word\[31\]$*}]
set eta_overflow [find_register {u_sorter.crossing_flags_out\[0\]$*}]
set phi_overflow [find_register {u_sorter.crossing_flags_out\[1\]$*}]
set run_enable [find_register {u_config.u_registers.run_enable$*}]
set write_bit_0 [find_register {u_config.u_fifo.read_word\[0\]$*}]
set write_bit_1 [find_register {u_config.u_fifo.read_word\[1\]$*}]
set outputs {}
foreach bit {30 31} {
    foreach port {trig rdo} {
        dict set outputs ${port}_$bit [find_register "u_output.${port}_data\\\[$bit\\\]\$*"]
    }
}

# the record's overflow bits must be the sorter's flags of the same crossing
set slot_bits [expr {32 + 4 * [llength [lsearch -all -glob [lmap inst [$block getInsts] {plain [$inst getName]}] \
    {eta_slot\[*\].u_slot.u_sram.u_macro}]]}]
foreach {flag record_bit} [list $eta_overflow $slot_bits $phi_overflow [expr {$slot_bits + 1}]] {
    cone_pin [find_register "u_output.rdo_data\\\[$record_bit\\\]\$*"] [pin_net $flag Q]
}

# run register: a hold term of the register's own output and a write term of the write data
cone_pin $run_enable [pin_net $write_bit_0 Q]
set hold_pin [cone_pin $run_enable [pin_net $run_enable Q]]
set and_or [$hold_pin getInst]
set hold_pin_name [[$hold_pin getMTerm] getName]
set partner [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $hold_pin_name]
set hold_select [pin_net $and_or $partner]
puts "eco: the run register holds while [$hold_select getName] is 1 ([plain [$and_or getName]]/$partner)"

# the clock port behind a clock net, through the tree's buffers
proc clock_port {net} {
    for {set level 0} {$level < 64} {incr level} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set source [driver $net]
        if {$source eq "NULL"} {
            return ""
        }
        set input ""
        foreach iterm [[$source getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set input $iterm
                break
            }
        }
        if {$input eq "" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# a net that carries the same signal as a net, through the buffers of its tree, has a free load within Liberty's
# fanout limit and lies nearest a point
set max_fanout 8
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc tap {net point} {
    lassign $point x y
    for {set source [driver $net]} {$source ne "NULL"} {set source [driver $net]} {
        set inst [$source getInst]
        if {![regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    set best ""
    set best_distance Inf
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue candidate]
        set sinks {}
        foreach iterm [$candidate getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            lappend sinks $inst
            if {[regexp {^sg13g2_buf_[0-9]+$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
                lappend queue [[$inst findITerm X] getNet]
            }
        }
        if {[loads $candidate] >= $::max_fanout || [llength $sinks] == 0} {
            continue
        }
        lassign [mean_location $sinks] sink_x sink_y
        set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "eco: no net of the tree of [$net getName] has a free load"
    }
    return $best
}

# spares: unused cells of a kind nearest a point
set spare_used {}
set spare_kept {}
proc take_spare {master point {clock ""}} {
    lassign $point x y
    set best {}
    set best_distance Inf
    foreach inst [$::block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || [$inst getName] in $::spare_used} {
            continue
        }
        set connected 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set connected 1
            }
        }
        if {$connected || ($clock ne "" && [clock_port [pin_net $inst CLK]] ne $clock)} {
            continue
        }
        lassign [location $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    if {$best eq ""} {
        error "eco: no spare $master is left"
    }
    lappend ::spare_used [$best getName]
    lappend ::spare_kept [$best isDoNotTouch]
    $best setDoNotTouch 0
    puts [format "eco: spare %s (%s) at (%.1f, %.1f), %.0f um from the point" [$best getName] $master \
        {*}[location $best] $best_distance]
    return $best
}

# nets whose pins change, routed again
set touched {}
proc touch {net} {
    if {[$net getName] ni [lmap old $::touched {$old getName}]} {
        lappend ::touched $net
    }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    touch $net
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}


# pins that take the changed word bits, found before any edit
set word_30 [pin_net $sorter_word_30 Q]
set word_31 [pin_net $sorter_word_31 Q]
set word_pins {}
foreach key {trig_30 rdo_30} {
    lappend word_pins [cone_pin [dict get $outputs $key] $word_30] more
}
foreach key {trig_31 rdo_31} {
    lappend word_pins [cone_pin [dict get $outputs $key] $word_31] parity
}

# the next register of the run register's scan chain
set run_q [pin_net $run_enable Q]
set chain_next {}
foreach iterm [$run_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend chain_next $iterm
    }
}
if {[llength $chain_next] != 1} {
    error "eco: [llength $chain_next] scan inputs follow [plain [$run_enable getName]]"
}

# spare cells: the register and its hold multiplexer beside the run register, the word logic beside the output
# registers
set flop [take_spare sg13g2_sdfrbpq_1 [location $run_enable] clk]
set hold_mux [take_spare sg13g2_mux2_1 [location $flop]]
set output_point [mean_location [concat [dict values $outputs] $sorter_word_30 $sorter_word_31]]
set report_gate [take_spare sg13g2_o21ai_1 $output_point]
set word_30_inverter [take_spare sg13g2_inv_1 $output_point]
set more_gate [take_spare sg13g2_nand2_1 $output_point]
set flip_gate [take_spare sg13g2_nor2_1 $output_point]
set word_31_inverter [take_spare sg13g2_inv_4 $output_point]
set parity_mux [take_spare sg13g2_mux2_1 $output_point]

proc cell_list {} {
    lsort [lmap inst [$::block getInsts] {list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]}]
}
set cells_before [cell_list]

file mkdir $build_dir/reports
source $flow_dir/route_settings.tcl
global_route -start_incremental

# overflow report register, written with the run enable and cleared by the main reset, and put on the run
# register's scan chain right behind it
set report [new_net eco1_overflow_report]
set report_next [new_net eco1_overflow_report_next]
attach $flop Q $report
attach $flop D $report_next
attach $hold_mux X $report_next
attach $hold_mux A0 [tap [pin_net $write_bit_1 Q] [location $hold_mux]]
attach $hold_mux A1 $report
attach $hold_mux S [tap $hold_select [location $hold_mux]]
attach $flop RESET_B [tap [pin_net $run_enable RESET_B] [location $flop]]
attach $flop SCE [tap [pin_net $run_enable SCE] [location $flop]]
attach $flop SCD $run_q
[lindex $chain_next 0] disconnect
touch $run_q
[lindex $chain_next 0] connect $report

# word bits: more = word 30 | report & overflow, parity = word 31 ^ (report & overflow & ~word 30)
set report_n [new_net eco1_report_n]
attach $report_gate A1 [tap [pin_net $eta_overflow Q] [location $report_gate]]
attach $report_gate A2 [tap [pin_net $phi_overflow Q] [location $report_gate]]
attach $report_gate B1 $report
attach $report_gate Y $report_n
set word_30_n [new_net eco1_word_30_n]
attach $word_30_inverter A [tap $word_30 [location $word_30_inverter]]
attach $word_30_inverter Y $word_30_n
set more [new_net eco1_more_than_two]
attach $more_gate A $word_30_n
attach $more_gate B $report_n
attach $more_gate Y $more
set flip [new_net eco1_parity_flip]
attach $flip_gate A $report_n
attach $flip_gate B [tap $word_30 [location $flip_gate]]
attach $flip_gate Y $flip
set word_31_n [new_net eco1_word_31_n]
attach $word_31_inverter A [tap $word_31 [location $word_31_inverter]]
attach $word_31_inverter Y $word_31_n
set parity [new_net eco1_parity]
attach $parity_mux A0 [tap $word_31 [location $parity_mux]]
attach $parity_mux A1 $word_31_n
attach $parity_mux S $flip
attach $parity_mux X $parity
foreach {iterm name} $word_pins {
    set net [set $name]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
}

# the changed nets lose their wires and are routed again; no cell may move or change
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach name $spare_used kept $spare_kept {
    [$block findInst $name] setDoNotTouch $kept
}
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -bridge_antennas \
    -output_drc $build_dir/reports/8_final_drc.rpt -verbose 1
check_antennas -report_file $build_dir/reports/8_final_antennas.rpt
if {[cell_list] ne $cells_before} {
    error "eco: routing added, removed or moved cells"
}

# the fill is the start's, since no cell moved; a new fill must find no gap
set fill_before [llength [$block getInsts]]
filler_placement $fill_cells
if {[llength [$block getInsts]] != $fill_before} {
    error "eco: the fill found a gap"
}
global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# the used spares, for the spare report
set spare_file [open $build_dir/eco1_spares.txt w]
foreach name [lsort $spare_used] {
    puts $spare_file $name
}
close $spare_file
set net_file [open $build_dir/eco1_nets.txt w]
foreach name [lsort [lmap net $touched {$net getName}]] {
    puts $net_file $name
}
close $net_file
puts "stage: eco1, [llength $spare_used] spares used, [llength $touched] nets routed again: [lsort [lmap net $touched {$net getName}]]"

# extracted wires for the stage's timing summary; the sign-off extracts its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/8_final.spef
read_spef $build_dir/8_final.spef
report_stage 8_final

# hold at both corners; a miss would need spare buffers on the changed nets, which this change did not, so the
# stage stops rather than write a layout with one
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set hold [sta::worst_slack -min -scene $scene]
    puts [format "eco: hold %.3f ns in scene %s" $hold $scene]
    if {$hold < 0} {
        error "eco: hold is missed in scene $scene"
    }
}

save_stage 8_final def verilog
write_verilog -include_pwr_gnd $build_dir/8_final_power.v
