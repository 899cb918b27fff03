# laypnr's estimates foretell extraction from the rules file alone, and take no set_layer_rc for one corner, so a
# capacitance factor comes as a copy of the kit's rules, written to the build folder, with every coupling and fringe
# capacitance scaled and the resistances kept. The copy serves every corner.
if {$::estimate_capacitance == 1.0} {
    set_extraction_rules_file $::rcx_rules
    return
}
set scaled_rules [file join $::build_dir rules_capacitance_$::estimate_capacitance.rules]
if {![file exists $scaled_rules]} {
    set in [open $::rcx_rules]
    set lines {}
    set kind ""
    foreach line [split [read $in] "\n"] {
        if {[regexp {^Metal \d+ (\w+)} $line -> kind]} {
        } elseif {$kind ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 3]]} {
            lassign $line distance coupling fringe resistance
            set line [list $distance [expr {$coupling * $::estimate_capacitance}] \
                [expr {$fringe * $::estimate_capacitance}] $resistance]
        }
        lappend lines $line
    }
    close $in
    set out [open $scaled_rules.new w]
    puts -nonewline $out [join $lines "\n"]
    close $out
    file rename -force $scaled_rules.new $scaled_rules
}
set_extraction_rules_file $scaled_rules
