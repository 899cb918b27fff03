proc pins_of {file} {
    set text [read [open $file]]
    if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $text -> section]} {
        error "$file has no PINS section"
    }
    if {![regexp {\nDIEAREA([^;]*);} $text -> corners]} {
        error "$file has no die area"
    }
    set ys [lmap {x y} [regexp -all -inline {[-0-9]+} $corners] {set y}]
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
    return [list [tcl::mathfunc::min {*}$ys] $pins]
}

# the base and the reduced layout: every pin but the south ones identical, the south ones moved with the edge in
# the same x, layer and order
lassign $argv base_file reduced_file
lassign [pins_of $base_file] base_south base
lassign [pins_of $reduced_file] reduced_south reduced
set shift [expr {$reduced_south - $base_south}]

set failures 0
set kept 0
set moved 0
if {[lsort [dict keys $base]] ne [lsort [dict keys $reduced]]} {
    puts "FAIL: the revisions have different ports"
    incr failures
}
foreach name [dict keys $base] {
    if {![dict exists $reduced $name]} {
        continue
    }
    lassign [dict get $base $name] layer x0 y0 x1 y1 x y orient
    set expected [dict get $base $name]
    if {[string match rdo_* $name]} {
        set expected [list $layer $x0 $y0 $x1 $y1 $x [expr {$y + $shift}] $orient]
        incr moved
    } else {
        incr kept
    }
    if {[dict get $reduced $name] ne $expected} {
        puts "FAIL: pin $name is {[dict get $reduced $name]} in the reduced revision, {$expected} expected"
        incr failures
    }
}

# the south pins keep their order along the edge
set order_base [lmap name [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::base $a] 5] - [lindex [dict get $::base $b] 5]}}}} [dict keys [dict filter $base key rdo_*]]] {set name}]
set order_reduced [lmap name [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::reduced $a] 5] - [lindex [dict get $::reduced $b] 5]}}}} [dict keys [dict filter $reduced key rdo_*]]] {set name}]
if {$order_base ne $order_reduced} {
    puts "FAIL: the south pins change order"
    incr failures
}

puts [format "kept pins: %d identical, %d south pins moved by %.2f um" $kept $moved [expr {$shift / 1000.0}]]
if {$failures > 0 || $kept == 0 || $moved == 0} {
    puts "kept pins check: failed"
    exit 1
}
puts "kept pins check: passed"
