# drivers whose net reaches no load, such as the open outputs of the spare cells, have nothing to time and are left
# out of the count of drivers without parasitics
proc unannotated_loaded {report} {
    set counts {}
    set kind ""
    foreach line [split $report "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
            dict set counts $kind [list $count 0]
            continue
        }
        set name [string trim $line]
        if {$kind eq "" || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "cannot find the unannotated driver $name"
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net] == 1 && $net ne "NULL"} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads == 0} {
            lassign [dict get $counts $kind] count open
            dict set counts $kind [list $count [incr open]]
        }
    }
    if {[dict size $counts] != 2} {
        error "cannot read the parasitic annotation report:\n$report"
    }
    set loaded 0
    set open 0
    dict for {kind figures} $counts {
        incr loaded [expr {[lindex $figures 0] - [lindex $figures 1]}]
        incr open [lindex $figures 1]
    }
    return [list $loaded $open]
}
