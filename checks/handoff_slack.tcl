package require json
lassign $argv folder work tolerance

# the modes and corners of the sign-off report, each timed in a session of its own from the hand-off alone
set report [json::json2dict [read [open $folder/signoff_report.json]]]
set figures [dict get $report figures]
set pairs {}
dict for {key value} $figures {
    if {[regexp {^(setup|hold)_slack_([a-z0-9]+)_((?:slow|typ|fast)_[A-Za-z0-9_]+)_ns$} $key -> side mode corner]} {
        dict set pairs "$mode $corner" $side $value
    }
}
if {![dict size $pairs]} {
    puts "handoff timing: FAIL the sign-off report has no slack of a mode and corner"
    exit 1
}

# the worst output slacks of each mode and corner, as the report's items give them
set output_slacks {}
foreach item [dict get $report checks slack items] {
    if {[regexp {^output_(setup|hold)/([a-z0-9]+)/(\S+)$} [dict get $item name] -> side mode corner]} {
        if {![regexp {^(-?[0-9.]+) ns} [dict get $item text] -> value]} {
            puts "handoff views: FAIL cannot read the report's item [dict get $item name]: [dict get $item text]"
            exit 1
        }
        dict set output_slacks "$mode $corner" $side $value
    }
}

proc read_ports {file} {
    set rows {}
    foreach line [split [string trim [read [open $file]]] "\n"] {
        if {[llength $line] != 3} {
            error "$file: cannot read the line '$line'"
        }
        dict set rows [lindex $line 0] [lrange $line 1 2]
    }
    return $rows
}

file mkdir $work
set failures 0
set largest 0.0
set view_largest 0.0
set ports_largest 0.0
dict for {pair expected} $pairs {
    lassign $pair mode corner
    foreach side {setup hold} {
        if {![dict exists $expected $side]} {
            puts "handoff timing: FAIL the sign-off report has no $side slack for $mode $corner"
            incr failures
        }
    }
    set log $work/timing_${mode}_$corner.log
    set netlist_ports $work/netlist_${mode}_$corner.txt
    file delete $netlist_ports
    set status [catch {
        exec env HANDOFF_DIR=$folder HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_PORTS=$netlist_ports \
            sta -no_splash -exit [file join [file dirname [info script]] handoff_timing.tcl] > $log 2>@1
    }]
    set text [read [open $log]]
    foreach line [split $text "\n"] {
        if {[string match "handoff timing: FAIL*" $line]} {
            puts $line
        }
    }
    if {![regexp {handoff timing: \S+ \S+ setup (\S+) hold (\S+) unannotated (\d+) crossings (\d+)} $text -> setup hold unannotated crossings]} {
        puts "handoff timing: FAIL $mode $corner gave no slack, see $log"
        incr failures
        continue
    }
    set verdict pass
    if {$status || $unannotated} {
        set verdict FAIL
    }
    foreach side {setup hold} {
        if {[dict exists $expected $side]} {
            set difference [expr {abs([set $side] - [dict get $expected $side])}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance} {
                set verdict FAIL
            }
        }
    }
    if {$verdict ne "pass"} {
        incr failures
    }
    puts [format "handoff timing: %-5s %-16s setup %9.4f ns (sign-off %9.4f), hold %9.4f ns (sign-off %9.4f), %d crossing ends, %d unannotated: %s" \
        $mode $corner $setup [dict get $expected setup] $hold [dict get $expected hold] $crossings $unannotated $verdict]

    # the same mode and corner through the view under the small top: every port timed on both sides or on
    # neither, cmd_rst_n on neither, each port's slack and the worst slack of the inputs and of the outputs against
    # the netlist's, the outputs' also against the report's
    set view_ports $work/view_${mode}_[lindex [split $corner _] 0].txt
    if {![file exists $netlist_ports] || ![file exists $view_ports]} {
        puts "handoff views: FAIL $mode $corner has no port slacks [expr {[file exists $netlist_ports] ? "through the view, see the link log" : "from the netlist, see $log"}]"
        incr failures
        continue
    }
    set from_netlist [read_ports $netlist_ports]
    set from_view [read_ports $view_ports]
    set faults {}
    set port_largest 0.0
    set worst {}
    foreach port [lsort -unique [concat [dict keys $from_netlist] [dict keys $from_view]]] {
        if {![dict exists $from_netlist $port] || ![dict exists $from_view $port]} {
            lappend faults "$port is timed from [expr {[dict exists $from_netlist $port] ? "the netlist" : "the view"}] alone"
            continue
        }
        set group [expr {[regexp {^(trig_|rdo_|scan_out)} $port] ? "output" : "input"}]
        foreach side {setup hold} netlist_slack [dict get $from_netlist $port] view_slack [dict get $from_view $port] {
            if {$port eq "cmd_rst_n"} {
                if {$view_slack ne "-"} {
                    lappend faults "cmd_rst_n has a $side path through the view, which gives it no arcs"
                }
            } elseif {$netlist_slack eq "-" && $view_slack eq "-"} {
                continue
            } elseif {$netlist_slack eq "-" || $view_slack eq "-"} {
                lappend faults [format "%s %s: %s from the netlist, %s through the view" $port $side \
                    [expr {$netlist_slack eq "-" ? "none" : "$netlist_slack ns"}] [expr {$view_slack eq "-" ? "none" : "$view_slack ns"}]]
            } else {
                set port_largest [expr {max($port_largest, abs($view_slack - $netlist_slack))}]
                if {abs($view_slack - $netlist_slack) > $tolerance} {
                    lappend faults [format "%s %s %.4f ns through the view, %.4f ns from the netlist, %.2f ps apart" \
                        $port $side $view_slack $netlist_slack [expr {1000 * abs($view_slack - $netlist_slack)}]]
                }
                foreach source {netlist view} value [list $netlist_slack $view_slack] {
                    if {![dict exists $worst "$group $side $source"] || $value < [dict get $worst "$group $side $source"]} {
                        dict set worst "$group $side $source" $value
                    }
                }
            }
        }
    }
    set figures {}
    foreach group {input output} {
        foreach side {setup hold} {
            if {![dict exists $worst "$group $side view"]} {
                lappend faults "no $group has a $side path"
                continue
            }
            set view_slack [dict get $worst "$group $side view"]
            set netlist_slack [dict get $worst "$group $side netlist"]
            set view_largest [expr {max($view_largest, abs($view_slack - $netlist_slack))}]
            if {abs($view_slack - $netlist_slack) > $tolerance} {
                lappend faults [format "worst %s %s %.4f ns through the view, %.4f ns from the netlist" $group $side \
                    $view_slack $netlist_slack]
            }
            set figure [format "%s %s %.4f ns (netlist %.4f" $group $side $view_slack $netlist_slack]
            if {$group eq "output"} {
                if {![dict exists $output_slacks $pair $side]} {
                    lappend faults "the report has no worst output $side slack"
                } else {
                    set reported [dict get $output_slacks $pair $side]
                    set view_largest [expr {max($view_largest, abs($view_slack - $reported))}]
                    if {abs($view_slack - $reported) > $tolerance} {
                        lappend faults [format "worst output %s %.4f ns through the view, %.4f ns in the sign-off" \
                            $side $view_slack $reported]
                    }
                    append figure [format ", sign-off %.4f" $reported]
                }
            }
            lappend figures "$figure)"
        }
    }
    foreach fault $faults {
        puts "handoff views: FAIL $mode $corner $fault"
    }
    if {[llength $faults]} {
        incr failures
    }
    puts [format "handoff views: %-5s %-16s %s, single ports at most %.2f ps apart: %s" $mode $corner \
        [join $figures ", "] [expr {1000 * $port_largest}] [expr {[llength $faults] ? "FAIL" : "pass"}]]
    set ports_largest [expr {max($ports_largest, $port_largest)}]
}
if {$failures} {
    puts "handoff timing: $failures checks of [dict size $pairs] modes and corners failed in $folder"
    exit 1
}
puts [format "handoff timing: %d modes and corners within %s ns of the sign-off in %s, the netlist at most %.2f ps apart, the views' worst slacks %.2f ps and single ports %.2f ps" \
    [dict size $pairs] $tolerance $folder [expr {1000 * $largest}] [expr {1000 * $view_largest}] [expr {1000 * $ports_largest}]]
