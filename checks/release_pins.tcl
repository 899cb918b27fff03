# pins of a routed revision against those of a released layout of the same outline
#   tclsh checks/release_pins.tcl write DEF REFERENCE LABEL   writes the reference from a released DEF
#   tclsh checks/release_pins.tcl check DEF REFERENCE         compares a DEF with it
lassign $argv action def_file reference_file label

proc pins_of {file} {
    set text [read [open $file]]
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$file has no PINS section"
    }
    set pins [dict create]
    foreach entry [split $section ";"] {
        if {![regexp {^\s*- (\S+) \+ NET} $entry -> name]} {
            continue
        }
        if {[regexp {USE (POWER|GROUND)} $entry]} {
            continue
        }
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
            || ![regexp {(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> x y orient]} {
            error "$file: pin $name has no placed shape"
        }
        dict set pins $name [list $layer $x0 $y0 $x1 $y1 $x $y $orient]
    }
    if {[dict size $pins] == 0} {
        error "$file has no signal pins"
    }
    return $pins
}

set pins [pins_of $def_file]

if {$action eq "write"} {
    set out [open $reference_file w]
    puts $out "# signal pins of $label: name, layer, shape and placement in DEF units"
    puts $out "# written by checks/release_pins.tcl from that layout's routed DEF"
    foreach name [lsort [dict keys $pins]] {
        puts $out "$name [dict get $pins $name]"
    }
    close $out
    puts "release pins: [dict size $pins] pins written to $reference_file"
    exit 0
}
if {$action ne "check"} {
    error "unknown action $action"
}

set reference [dict create]
set in [open $reference_file]
while {[gets $in line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[llength $line] != 9} {
        error "$reference_file: unreadable line: $line"
    }
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $in
if {[dict size $reference] == 0} {
    error "$reference_file holds no pins"
}

set failures 0
foreach name [lsort [dict keys $reference]] {
    if {![dict exists $pins $name]} {
        puts "FAIL: pin $name is missing"
        incr failures
    } elseif {[dict get $pins $name] ne [dict get $reference $name]} {
        puts "FAIL: pin $name is {[dict get $pins $name]}, {[dict get $reference $name]} in the reference"
        incr failures
    }
}
foreach name [lsort [dict keys $pins]] {
    if {![dict exists $reference $name]} {
        puts "FAIL: pin $name is not in the reference"
        incr failures
    }
}
puts "release pins: [dict size $pins] pins, [expr {[dict size $reference] - $failures}] identical to [file tail $reference_file]"
if {$failures > 0} {
    puts "release pins check: failed"
    exit 1
}
puts "release pins check: passed"
