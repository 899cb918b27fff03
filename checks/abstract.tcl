lassign $argv lef_file def_file

set faults {}
proc fault {text} {
    lappend ::faults $text
}

# die outline and pins of the routed layout, in database units
set text [read [open $def_file]]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    error "$def_file has no units"
}
if {![regexp {\nDESIGN (\S+) ;} $text -> top]} {
    error "$def_file names no design"
}
if {![regexp {\nDIEAREA([^;]*);} $text -> corners]} {
    error "$def_file has no die area"
}
set die [regexp -all -inline {[-0-9]+} $corners]
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0 || ![regexp {^\nPINS (\d+) ;} [string range $text $start $start+20] -> pin_count]} {
    error "$def_file has no PINS section"
}
set section [string range $text [string first ";" $text $start]+1 $end]
set def_pins {}
foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) \+ NET \S+(.*)$} $entry -> name body]} {
        continue
    }
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $body -> x y orient]} {
        error "$def_file: pin $name is not placed"
    }
    if {$orient ne "N"} {
        error "$def_file: pin $name stands in $orient, and only N is read"
    }
    set direction ""
    regexp {\+ DIRECTION (\S+)} $body -> direction
    set use SIGNAL
    regexp {\+ USE (\S+)} $body -> use
    set shapes {}
    foreach {- layer x0 y0 x1 y1} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body] {
        lappend shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
    dict set def_pins $name [list $direction $use [lsort $shapes]]
}
if {[dict size $def_pins] != $pin_count} {
    error "$def_file: [dict size $def_pins] of $pin_count pins read"
}
set xs [lmap {x y} $die {set x}]
set ys [lmap {x y} $die {set y}]
set die_west [tcl::mathfunc::min {*}$xs]
set die_south [tcl::mathfunc::min {*}$ys]

# the abstract, whose origin is the die's lower left corner
# the abstract, whose origin is the die's lower left corner
proc units {value} {
    return [expr {round($value * $::dbu)}]
}
proc shifted {x0 y0 x1 y1} {
    return [list [expr {[units $x0] + $::die_west}] [expr {[units $y0] + $::die_south}] \
        [expr {[units $x1] + $::die_west}] [expr {[units $y1] + $::die_south}]]
}

# one pass over the macro's lines: its size and origin, each pin's direction, use and rectangles, and the
# obstructions by layer
set lef_pins {}
set obstructions {}
set macro 0
set group ""
foreach line [split [read [open $lef_file]] "\n"] {
    set line [string trim $line]
    if {$line eq "MACRO $top"} {
        set macro 1
        continue
    }
    if {!$macro} {
        continue
    }
    if {$line eq "END $top"} {
        set macro 2
        break
    }
    if {[regexp {^SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    } elseif {[regexp "^FOREIGN $top (\\S+) (\\S+) ;" $line -> foreign_x foreign_y]} {
    } elseif {[regexp {^PIN (\S+)$} $line -> group]} {
        dict set lef_pins $group {"" SIGNAL {}}
    } elseif {$line eq "OBS"} {
        set group OBS
    } elseif {$group ne "" && ($line eq "END $group" || ($group eq "OBS" && $line eq "END"))} {
        set group ""
    } elseif {$group eq ""} {
    } elseif {[regexp {^DIRECTION (\S+) ;} $line -> direction]} {
        dict set lef_pins $group [lreplace [dict get $lef_pins $group] 0 0 $direction]
    } elseif {[regexp {^USE (\S+) ;} $line -> use]} {
        dict set lef_pins $group [lreplace [dict get $lef_pins $group] 1 1 $use]
    } elseif {[regexp {^LAYER (\S+) ;} $line -> layer]} {
    } elseif {[regexp {^RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        if {$group eq "OBS"} {
            dict lappend obstructions $layer [list rect {*}[shifted $x0 $y0 $x1 $y1]]
        } else {
            set values [dict get $lef_pins $group]
            dict set lef_pins $group [lreplace $values 2 2 [concat [lindex $values 2] [list [concat $layer [shifted $x0 $y0 $x1 $y1]]]]]
        }
    } elseif {[regexp {^POLYGON (.*) ;} $line -> points]} {
        if {$group eq "OBS"} {
            set corners {}
            foreach {x y} $points {
                lappend corners [expr {[units $x] + $die_west}] [expr {[units $y] + $die_south}]
            }
            dict lappend obstructions $layer [list polygon {*}$corners]
        } else {
            fault "pin $group has a shape other than a rectangle"
        }
    } elseif {[regexp {^(PATH|VIA) } $line]} {
        fault "[expr {$group eq "OBS" ? "an obstruction" : "pin $group"}] has a shape other than a rectangle"
    }
}
if {$macro != 2} {
    error "$lef_file has no whole macro $top"
}
if {![info exists width] || ![info exists foreign_x]} {
    error "$lef_file gives $top no size or origin"
}
dict for {name values} $lef_pins {
    dict set lef_pins $name [lreplace $values 2 2 [lsort [lindex $values 2]]]
}
if {![dict size $obstructions]} {
    fault "the abstract has no obstructions"
}

# outline: the size of the die's bounding box, the origin at its corner, and the L with its notch as the overlap
# outline
if {[units $width] != [tcl::mathfunc::max {*}$xs] - $die_west || [units $height] != [tcl::mathfunc::max {*}$ys] - $die_south} {
    fault "the abstract is $width by $height um, the die's bounding box [expr {([tcl::mathfunc::max {*}$xs] - $die_west) / double($dbu)}] by [expr {([tcl::mathfunc::max {*}$ys] - $die_south) / double($dbu)}] um"
}
if {[units $foreign_x] != 0 || [units $foreign_y] != -$die_south} {
    fault "the abstract's origin is $foreign_x $foreign_y, the die starts at [expr {$die_west / double($dbu)}] [expr {$die_south / double($dbu)}] um"
}
proc rotations {points} {
    set count [expr {[llength $points] / 2}]
    set all {}
    for {set i 0} {$i < $count} {incr i} {
        lappend all [concat [lrange $points [expr {2 * $i}] end] [lrange $points 0 [expr {2 * $i - 1}]]]
    }
    return $all
}
if {[llength $die] != 12} {
    fault "the die has [expr {[llength $die] / 2}] corners, an L has 6"
}
set outlines [lmap shape [expr {[dict exists $obstructions OVERLAP] ? [dict get $obstructions OVERLAP] : {}}] {
    if {[lindex $shape 0] ne "polygon"} continue
    lrange $shape 1 end
}]
set reversed {}
foreach {x y} $die {
    set reversed [linsert $reversed 0 $x $y]
}
if {[llength $outlines] != 1} {
    fault "the abstract has [llength $outlines] overlap polygons, one L expected"
} elseif {[lindex $outlines 0] ni [concat [rotations $die] [rotations $reversed]]} {
    fault "the overlap outline {[lindex $outlines 0]} is not the die {$die}"
}

# pins: the same names, directions, uses, layers and shapes as the routed layout
foreach name [lsort [dict keys $def_pins]] {
    if {![dict exists $lef_pins $name]} {
        fault "pin $name of the layout is not in the abstract"
        continue
    }
    lassign [dict get $def_pins $name] def_direction def_use def_shapes
    lassign [dict get $lef_pins $name] lef_direction lef_use lef_shapes
    if {$def_direction ne $lef_direction} {
        fault "pin $name is $def_direction in the layout and $lef_direction in the abstract"
    }
    if {$def_use ne $lef_use} {
        fault "pin $name is of use $def_use in the layout and $lef_use in the abstract"
    }
    if {$def_shapes ne $lef_shapes} {
        fault "pin $name is {[lrange $def_shapes 0 1]} in the layout and {[lrange $lef_shapes 0 1]} in the abstract"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        fault "pin $name of the abstract is not in the layout"
    }
}

# supply pins on TopMetal1 alone
set supplies 0
dict for {name values} $lef_pins {
    lassign $values direction use shapes
    if {$use ni {POWER GROUND}} {
        continue
    }
    incr supplies
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    if {$layers ne "TopMetal1"} {
        fault "supply pin $name is on [join $layers {, }], not TopMetal1 alone"
    }
}
if {$supplies != 2} {
    fault "the abstract has $supplies supply pins, VDD and VSS expected"
}

# obstructions: Metal1 to Metal5 covered inside the outline, up to a strip of 1.2 um at most along an edge, and
# nothing on TopMetal2, which belongs to the chip
set die_area 0
set count [expr {[llength $die] / 2}]
for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $die [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange [concat $die $die] [expr {2 * $i + 2}] [expr {2 * $i + 3}]] x1 y1
    set die_area [expr {$die_area + double($x0) * $y1 - double($x1) * $y0}]
}
set die_area [expr {abs($die_area) / 2.0}]
set perimeter [expr {2.0 * ([tcl::mathfunc::max {*}$xs] - $die_west + [tcl::mathfunc::max {*}$ys] - $die_south)}]
set allowance [expr {1.2 * $dbu * $perimeter}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set area 0.0
    set shapes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    foreach shape $shapes {
        lassign $shape kind x0 y0 x1 y1
        if {$kind ne "rect"} {
            fault "an obstruction on $layer is not a rectangle"
            continue
        }
        set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
        if {$x0 < $die_west || $y0 < $die_south || $x1 > [tcl::mathfunc::max {*}$xs] || $y1 > [tcl::mathfunc::max {*}$ys]} {
            fault "an obstruction on $layer reaches outside the die"
        }
    }
    if {$area > $die_area + 1 || $area < $die_area - $allowance} {
        fault [format "obstructions on %s cover %.0f um2 of the %.0f um2 die" $layer \
            [expr {$area / $dbu / $dbu}] [expr {$die_area / $dbu / $dbu}]]
    }
}
if {[dict exists $obstructions TopMetal2]} {
    fault "the abstract obstructs TopMetal2"
}
dict for {name values} $lef_pins {
    if {"TopMetal2" in [lmap shape [lindex $values 2] {lindex $shape 0}]} {
        fault "pin $name is on TopMetal2"
    }
}

puts [format "abstract: %d pins, %d supply pins, die %s" [dict size $lef_pins] $supplies $die]
foreach text $faults {
    puts "abstract: FAIL $text"
}
if {[llength $faults]} {
    exit 1
}
puts "abstract: passed"
