set def_file $::env(STANDALONE_DEF)
set spef_file $::env(STANDALONE_SPEF)
set corner $::env(STANDALONE_CORNER)
set sdc_file $::env(STANDALONE_SDC)
set out_file $::env(STANDALONE_OUT)
set label $::env(STANDALONE_LABEL)

# kit views at one corner, as the sign-off reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set cell_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_names $corner].lib
read_liberty $platform/lib/${sram_master}_[dict get $sram_names $corner].lib

# routed layout with the parasitics that the sign-off timed, and the project's constraints on its built tree
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file

# the rising edge of each clock at the register nearest its mean arrival, early and late at this corner
proc reference_arrival {clock} {
    lassign [at_mean_arrival $clock] -> name -> pin
    if {$pin eq ""} {
        error "$clock has no reference pin: is its tree built?"
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $pin]:\n$text"
    }
    return [list [get_full_name $pin] $early $late]
}

# every command of the project's constraints, evaluated in a separate interpreter in which the object queries
# return their own text and each constraint is recorded with the place of its call
set recorder [interp create]
$recorder eval {
    set ::records {}
    set ::sources {}

    proc record {args} {
        set frame [info frame -2]
        if {[dict get $frame type] ne "source"} {
            error "[lindex $args 0] is not called from a constraint file"
        }
        lappend ::records [list [file normalize [dict get $frame file]] [dict get $frame line] $args]
        return ""
    }

    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
            set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load set_input_delay
            set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
            set_max_transition set_max_capacitance set_max_fanout set_input_transition} {
        proc $command {args} "record $command {*}\$args"
    }

    proc query {name args} {
        return "\x01\[[join [concat [list $name] [lmap word $args {list $word}]] " "]\]"
    }
    foreach name {get_ports get_pins get_cells get_nets get_clocks all_inputs all_outputs all_clocks all_registers} {
        interp alias {} $name {} query $name
    }

    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin "\x02$clock"]
    }

    rename source source_file
    proc source {file} {
        set file [file normalize $file]
        if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
            lappend ::sources $file
            return
        }
        lappend ::sources $file
        record source $file
        uplevel #0 [list source_file $file]
    }
}
$recorder eval [list lappend ::sources [file normalize $sdc_file]]
$recorder eval [list source_file $sdc_file]
set records [$recorder eval {set ::records}]
set sources [$recorder eval {set ::sources}]
interp delete $recorder

# one word of a recorded command as it is written back
proc word {text} {
    switch -- [string index $text 0] {
        "\x01" {
            return [string range $text 1 end]
        }
        "\x02" {
            error "the mean arrival of [string range $text 1 end] is used outside a port delay"
        }
    }
    return [list $text]
}

# a port delay against the mean arrival becomes a delay against the ideal edge: an input's arrival and an
# output's required time both start from the reference register's clock, late for -max and early for -min
proc port_delay {command arguments} {
    set index [lsearch -exact $arguments -reference_pin]
    set reference [lindex $arguments $index+1]
    if {[string index $reference 0] ne "\x02"} {
        error "$command names a reference pin of its own: $arguments"
    }
    set clock [string range $reference 1 end]
    set arguments [lreplace $arguments $index $index+1]
    set sides {}
    foreach flag {-max -min} {
        if {$flag in $arguments} {
            lappend sides $flag
        }
    }
    if {[llength $sides] != 1} {
        error "$command against the mean arrival needs exactly one of -max and -min: $arguments"
    }
    set value_index -1
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set argument [lindex $arguments $i]
        if {$argument in {-clock}} {
            incr i
        } elseif {[string is double -strict $argument]} {
            set value_index $i
            break
        }
    }
    if {$value_index < 0} {
        error "$command has no delay value: $arguments"
    }
    lassign [dict get $::arrivals $clock] pin early late
    set arrival [expr {$sides eq "-max" ? $late : $early}]
    set budget [lindex $arguments $value_index]
    if {$command eq "set_input_delay"} {
        set value [expr {$budget + $arrival}]
        set note [format "# %s ns after the mean arrival of %s" $budget $clock]
    } else {
        set value [expr {$budget - $arrival}]
        set note [format "# %s ns before the mean arrival of %s" $budget $clock]
    }
    return [list $note [lreplace $arguments $value_index $value_index [format %.4f $value]]]
}

set arrivals {}
foreach record $records {
    set call [lindex $record 2]
    set at [lsearch -exact $call -reference_pin]
    if {[lindex $call 0] in {set_input_delay set_output_delay} && $at >= 0} {
        set clock [string range [lindex $call $at+1] 1 end]
        if {![dict exists $arrivals $clock]} {
            dict set arrivals $clock [reference_arrival $clock]
        }
    }
}

# records by file and line
set by_place {}
foreach record $records {
    lassign $record file line call
    dict lappend by_place "$file:$line" $call
}

# the files are written back in their own order: comments and blank lines as they stand, each recorded command
# evaluated, a source replaced by the file's contents, and other Tcl (variables) left out
set written 0
set blank 0
proc write_line {out line} {
    if {$::blank} {
        puts $out ""
        set ::blank 0
    }
    puts $out $line
}

proc write_file {out file} {
    set lines [split [read [open $file]] "\n"]
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        if {[string trim $line] eq ""} {
            set ::blank 1
            continue
        }
        if {[string index [string trim $line] 0] eq "#"} {
            write_line $out $line
            continue
        }
        set start [expr {$i + 1}]
        set text $line
        while {![info complete $text] && $i + 1 < $count} {
            incr i
            append text "\n" [lindex $lines $i]
        }
        if {![dict exists $::by_place "$file:$start"]} {
            continue
        }
        foreach call [dict get $::by_place "$file:$start"] {
            incr ::written
            set command [lindex $call 0]
            set arguments [lrange $call 1 end]
            if {$command eq "source"} {
                write_file $out [lindex $arguments 0]
                continue
            }
            if {$command in {set_input_delay set_output_delay} && [lsearch -exact $arguments -reference_pin] >= 0} {
                lassign [port_delay $command $arguments] note arguments
                write_line $out $note
            }
            write_line $out [join [concat $command [lmap argument $arguments {word $argument}]] " "]
        }
    }
}

set project [file normalize [pwd]]/
proc relative {path} {
    return [string map [list $::project ""] [file normalize $path]]
}
set helper [lsearch -inline -glob $sources */signoff/sdc.tcl]
set constraints [lmap file [lsearch -all -inline -not -exact $sources $helper] {relative $file}]

set out [open $out_file.new w]
puts $out "# generated by handoff/standalone_sdc.tcl from [join $constraints { and }]"
puts $out "# $label, corner $corner"
if {[dict size $arrivals]} {
    puts $out "# port delays count from the ideal clock edge: each clock's mean arrival at its registers, which $helper"
    puts $out "# gives the project's constraints, is written out as a number, measured on $def_file with the"
    puts $out "# parasitics $spef_file at the register nearest the mean"
    dict for {clock values} $arrivals {
        lassign $values pin early late
        puts $out [format "#   %s at %s, %.4f ns early and %.4f ns late" $clock $pin $early $late]
    }
}
puts $out ""
write_file $out [file normalize $sdc_file]
puts $out ""
puts $out "# the tree is built"
puts $out "set_propagated_clock \[all_clocks\]"
close $out

if {$written != [llength $records]} {
    file delete $out_file.new
    error "[llength $records] commands were recorded and $written written back"
}
file rename -force $out_file.new $out_file
puts "standalone: $out_file, [llength $records] commands, arrivals $arrivals"
