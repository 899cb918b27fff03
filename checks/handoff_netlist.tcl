lassign $argv handoff_file layout_file cell_lef

# masters with supply pins alone (fill cells), which the sign-off leaves out of its netlist
set physical {}
set macro ""
set signals 0
set use SIGNAL
foreach line [split [read [open $cell_lef]] "\n"] {
    set words [string trim $line]
    if {[regexp {^MACRO (\S+)} $words -> name]} {
        set macro $name
        set signals 0
    } elseif {[regexp {^PIN } $words]} {
        set use SIGNAL
    } elseif {[regexp {^USE (\S+)} $words -> value]} {
        set use $value
    } elseif {[regexp {^END (\S+)} $words -> name]} {
        if {$macro ne "" && $name eq $macro} {
            if {!$signals} {
                lappend physical $macro
            }
            set macro ""
        } elseif {$macro ne "" && $use ni {POWER GROUND}} {
            incr signals
            set use SIGNAL
        }
    }
}
if {![llength $physical]} {
    error "$cell_lef names no cell without signal pins"
}

# ports, instances with their masters, and the net on each pin of a flat netlist
proc read_netlist {file} {
    set text [regsub -all {//[^\n]*} [read [open $file]] ""]
    set ports {}
    set instances {}
    set connections {}
    set left_out {}
    set modules 0
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq "" || $statement eq "endmodule"} {
            continue
        }
        if {[regexp {^(?:endmodule )?module } $statement]} {
            incr modules
            continue
        }
        if {[regexp {^(input|output|inout) (\[\d+:\d+\] )?(.+)$} $statement -> direction range names]} {
            foreach name [split $names ,] {
                dict set ports [string trim $name] "$direction [string trim $range]"
            }
            continue
        }
        if {[regexp {^wire } $statement]} {
            continue
        }
        if {[regexp {^assign (.+) = (.+)$} $statement -> left right]} {
            dict set connections "assign $left" $right
            continue
        }
        if {![regexp {^(\S+) (\\\S+|[^ (]+) ?\((.*)\)$} $statement -> master name body]} {
            error "$file: cannot read the statement '[string range $statement 0 200]'"
        }
        if {$master in $::physical} {
            dict incr left_out $master
            continue
        }
        if {[dict exists $instances $name]} {
            error "$file: instance $name is named twice"
        }
        dict set instances $name $master
        foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
            dict set connections "$name $pin" [string trim $net]
        }
    }
    if {$modules != 1} {
        error "$file holds $modules modules, one flat module expected"
    }
    return [list $ports $instances $connections $left_out]
}

lassign [read_netlist $handoff_file] handoff_ports handoff_instances handoff_connections handoff_left_out
lassign [read_netlist $layout_file] layout_ports layout_instances layout_connections layout_left_out

# every difference in ports, instances, masters and connections
set faults {}
foreach {kind handoff layout} [list port $handoff_ports $layout_ports instance $handoff_instances $layout_instances \
        connection $handoff_connections $layout_connections] {
    dict for {key value} $handoff {
        if {![dict exists $layout $key]} {
            lappend faults "$kind $key is in the hand-off's netlist alone"
        } elseif {[dict get $layout $key] ne $value} {
            lappend faults "$kind $key is $value in the hand-off's netlist and [dict get $layout $key] in the layout's"
        }
    }
    dict for {key value} $layout {
        if {![dict exists $handoff $key]} {
            lappend faults "$kind $key is in the layout's netlist alone"
        }
    }
}

set left_out [join [lmap {master count} $layout_left_out {format "%d %s" $count $master}] ", "]
puts [format "handoff netlist: %d port declarations, %d instances and %d connections compared, left out of the layout's netlist: %s" \
    [dict size $handoff_ports] [dict size $handoff_instances] [dict size $handoff_connections] \
    [expr {$left_out eq "" ? "none" : $left_out}]]
if {[dict size $handoff_left_out]} {
    lappend faults "the hand-off's netlist holds cells without signal pins: $handoff_left_out"
}
foreach fault [lrange $faults 0 19] {
    puts "handoff netlist: FAIL $fault"
}
if {[llength $faults]} {
    puts "handoff netlist: [llength $faults] differences between $handoff_file and $layout_file"
    exit 1
}
puts "handoff netlist: $handoff_file equals $layout_file"
