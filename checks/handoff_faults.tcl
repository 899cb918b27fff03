lassign $argv fault in_file out_file

# the start and end of the setup arc of a pin in a view
proc setup_arc {text pin file} {
    set start [string first "\n    pin(\"$pin\") \{" $text]
    if {$start < 0} {
        error "$file has no pin $pin"
    }
    set next_pin [string first "\n    pin(" $text [expr {$start + 1}]]
    set at $start
    while {[set open [string first "\n      timing() \{" $text $at]] >= 0} {
        if {$next_pin >= 0 && $open > $next_pin} {
            break
        }
        set depth 0
        for {set end [expr {$open + 1}]} {$end < [string length $text]} {incr end} {
            set char [string index $text $end]
            if {$char eq "\{"} {
                incr depth
            } elseif {$char eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        if {[string first "timing_type : setup_rising;" [string range $text $open $end]] >= 0} {
            return [list $open $end]
        }
        set at [expr {$end + 1}]
    }
    error "$file has no setup arc on $pin"
}

# every number of a table's values, moved by a step
proc shift_numbers {values step} {
    set result ""
    set at 0
    foreach range [regexp -all -inline -indices -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $values] {
        append result [string range $values $at [expr {[lindex $range 0] - 1}]]
        append result [format %.6g [expr {[string range $values {*}$range] + $step}]]
        set at [expr {[lindex $range 1] + 1}]
    }
    return $result[string range $values $at end]
}

set text [read [open $in_file]]
switch -- $fault {
    arc {
        # the setup arc of hit_mark left out of a view
        lassign [setup_arc $text hit_mark $in_file] open end
        set text [string replace $text $open $end]
        puts "fault: the setup arc of hit_mark is left out"
    }
    shift {
        # one port's setup constraint 20 ps larger in a view, too little to move the inputs' worst slack
        set port [lindex $argv 3]
        lassign [setup_arc $text $port $in_file] open end
        if {![regexp {time_unit : "?1(ns|ps)"?} $text -> unit]} {
            error "$in_file gives no time unit"
        }
        set step [expr {$unit eq "ns" ? 0.020 : 20.0}]
        set arc [string range $text $open $end]
        set shifted 0
        set result ""
        while {[regexp -indices {values\s*\(([^()]*)\)} $arc match list]} {
            append result [string range $arc 0 [expr {[lindex $list 0] - 1}]]
            append result [shift_numbers [string range $arc {*}$list] $step]
            set arc [string range $arc [expr {[lindex $list 1] + 1}] end]
            incr shifted
        }
        append result $arc
        if {!$shifted} {
            error "the setup arc of $port in $in_file has no table"
        }
        set text [string replace $text $open $end $result]
        puts "fault: the setup constraint of $port is 20 ps larger in $shifted tables"
    }
    netlist {
        # the first two-input NAND of the netlist becomes a NOR, and the first one after it gets its A pin on the
        # net of its B pin
        if {![regexp -indices {\n sg13g2_nand2_1 (\S+) } $text first]} {
            error "$in_file has no sg13g2_nand2_1"
        }
        set name [lindex [regexp -inline {\n sg13g2_nand2_1 (\S+) } $text] 1]
        set text [string replace $text [lindex $first 0] [lindex $first 1] "\n sg13g2_nor2_1 $name "]
        if {![regexp -indices -start [lindex $first 1] {\n sg13g2_nand2_1 (\S+) \(([^;]*);} $text statement]} {
            error "$in_file has one sg13g2_nand2_1 only"
        }
        set body [string range $text {*}$statement]
        if {![regexp {^\n sg13g2_nand2_1 (\S+) .*\.A\(([^()]*)\).*\.B\(([^()]*)\)} $body -> other a b]} {
            error "cannot read the pins of the second sg13g2_nand2_1"
        }
        set text [string replace $text {*}$statement [string map [list ".A($a)" ".A($b)"] $body]]
        puts "fault: $name is a sg13g2_nor2_1, $other/A is on [string trim $b] in place of [string trim $a]"
    }
    default {
        error "no fault $fault"
    }
}
set out [open $out_file w]
puts -nonewline $out $text
close $out
