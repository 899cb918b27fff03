lassign $argv fault in_file out_file

set text [read [open $in_file]]
switch -- $fault {
    arc {
        # the setup arc of hit_mark left out of a view
        set start [string first "\n    pin(\"hit_mark\") \{" $text]
        if {$start < 0} {
            error "$in_file has no pin hit_mark"
        }
        set removed 0
        set at $start
        while {[set open [string first "\n      timing() \{" $text $at]] >= 0} {
            set depth 0
            for {set end [expr {$open + 1}]} {$end < [string length $text]} {incr end} {
                set char [string index $text $end]
                if {$char eq "\{"} {
                    incr depth
                } elseif {$char eq "\}" && [incr depth -1] == 0} {
                    break
                }
            }
            set next_pin [string first "\n    pin(" $text [expr {$start + 1}]]
            if {$next_pin >= 0 && $open > $next_pin} {
                break
            }
            if {[string first "timing_type : setup_rising;" [string range $text $open $end]] >= 0} {
                set text [string replace $text $open $end]
                incr removed
                break
            }
            set at [expr {$end + 1}]
        }
        if {$removed != 1} {
            error "$in_file has no setup arc on hit_mark"
        }
        puts "fault: the setup arc of hit_mark is left out"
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
