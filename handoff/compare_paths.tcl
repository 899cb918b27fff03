# two stage lists of handoff/port_path.tcl side by side, by pin, with the second minus the first in ps
lassign $argv first_file second_file
proc read_stages {file} {
    set stages {}
    foreach line [split [string trim [read [open $file]]] "\n"] {
        if {[llength $line] != 5} {
            error "$file: cannot read the line '$line'"
        }
        dict set stages [lindex $line 0] [lrange $line 1 end]
    }
    return $stages
}
set first [read_stages $first_file]
set second [read_stages $second_file]
if {[dict keys $first] ne [dict keys $second]} {
    puts "paths: FAIL the two paths pass different pins"
    exit 1
}

puts [format "%-48s %-16s %9s %9s %9s %9s %9s %9s %8s %8s" pin cell slew slew delay delay arrival arrival \
    "d delay" "d arr"]
dict for {pin values} $first {
    lassign $values cell slew delay arrival
    lassign [dict get $second $pin] - other_slew other_delay other_arrival
    puts [format "%-48s %-16s %9.5f %9.5f %9.5f %9.5f %9.5f %9.5f %8.2f %8.2f" $pin $cell $slew $other_slew \
        $delay $other_delay $arrival $other_arrival [expr {1000 * ($other_delay - $delay)}] \
        [expr {1000 * ($other_arrival - $arrival)}]]
}
