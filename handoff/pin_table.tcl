lassign $argv def_file rst_file subject run outlines

# pins are kept only between outlines of one design, so a design of one outline marks none
set marks_kept [expr {$outlines > 1}]

set text [read [open $def_file]]
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> dbu]} {
    error "$def_file has no units"
}
if {![regexp {\nDIEAREA([^;]*);} $text -> corners]} {
    error "$def_file has no die area"
}
set die [regexp -all -inline {[-0-9]+} $corners]
set start [string first "\nPINS " $text]
set end [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    error "$def_file has no PINS section"
}
set section [string range $text [string first ";" $text $start]+1 $end]

# edges of the outline by the side of the die they face; the L has two edges at the notch
proc edge_names {die} {
    set xs [lmap {x y} $die {set x}]
    set ys [lmap {x y} $die {set y}]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set south [tcl::mathfunc::min {*}$ys]
    set north [tcl::mathfunc::max {*}$ys]
    set edges {}
    set count [expr {[llength $die] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange [concat $die $die] [expr {2 * $i}] [expr {2 * $i + 3}]] x0 y0 x1 y1
        if {$x0 == $x1} {
            set name [expr {$x0 == $west ? "west" : $x0 == $east ? "east" : "notch, west side"}]
        } else {
            set name [expr {$y0 == $south ? "south" : $y0 == $north ? "north" : "notch, south side"}]
        }
        lappend edges [list $name $x0 $y0 $x1 $y1]
    }
    return $edges
}

proc nearest_edge {edges x y} {
    set best ""
    set best_distance inf
    foreach edge $edges {
        lassign $edge name x0 y0 x1 y1
        set nearest_x [expr {max(min($x0, $x1), min(max($x0, $x1), $x))}]
        set nearest_y [expr {max(min($y0, $y1), min(max($y0, $y1), $y))}]
        set distance [expr {hypot($x - $nearest_x, $y - $nearest_y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

set edges [edge_names $die]
set rows {}
set supplies {}
foreach entry [split $section ";"] {
    if {![regexp {^\s*- (\S+) \+ NET \S+(.*)$} $entry -> name body]} {
        continue
    }
    if {![regexp {\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $body -> x y]} {
        error "$def_file: pin $name is not placed in orientation N"
    }
    set direction ""
    regexp {\+ DIRECTION (\S+)} $body -> direction
    set shapes [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $body]
    if {[regexp {\+ USE (POWER|GROUND)} $body]} {
        foreach {- layer x0 y0 x1 y1} $shapes {
            dict lappend supplies $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        continue
    }
    if {[llength $shapes] != 6} {
        error "$def_file: pin $name has [expr {[llength $shapes] / 6}] shapes, one expected"
    }
    lassign $shapes - layer x0 y0 x1 y1
    set center_x [expr {$x + ($x0 + $x1) / 2.0}]
    set center_y [expr {$y + ($y0 + $y1) / 2.0}]
    set edge [nearest_edge $edges $center_x $center_y]
    set along [expr {$edge in {west east {notch, west side}} ? $center_y : $center_x}]
    lappend rows [list $edge $along $name [string tolower $direction] $layer \
        [format %.3f [expr {$center_x / $dbu}]] [format %.3f [expr {$center_y / $dbu}]] \
        [expr {!$marks_kept || [string match rdo_* $name] ? "" : "kept"}]]
}
set order {west north {notch, west side} {notch, south side} east south}
set rows [lsort -command {apply {{a b} {
    set by_edge [expr {[lsearch $::order [lindex $a 0]] - [lsearch $::order [lindex $b 0]]}]
    expr {$by_edge != 0 ? $by_edge : [lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : 0}
}}} $rows]

# supply straps: layer, width, count, pitch and extent of each net
set ys [lmap {x y} $die {set y}]
set die_south [tcl::mathfunc::min {*}$ys]
set supply_rows {}
dict for {name shapes} $supplies {
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    set widths [lsort -unique [lmap shape $shapes {format %.3f [expr {([lindex $shape 3] - [lindex $shape 1]) / double($dbu)}]}]]
    set xs [lsort -real [lmap shape $shapes {expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0 / $dbu}}]]
    set pitches [lsort -unique -real [lmap a [lrange $xs 0 end-1] b [lrange $xs 1 end] {format %.3f [expr {$b - $a}]}]]
    lappend supply_rows [list $name [join $layers {, }] [join $widths {, }] [llength $shapes] [join $pitches {, }] \
        [format %.3f [lindex $xs 0]] [format %.3f [lindex $xs end]]]
}

proc table {out header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $out $rule
    puts $out [string trimright [join [lmap width $widths cell $header {format %-*s $width $cell}] "  "]]
    puts $out $rule
    foreach row $rows {
        puts $out [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    puts $out $rule
}

set kept [llength [lsearch -all -index end $rows kept]]
set out [open $rst_file w]
puts $out ".. generated by handoff/pin_table.tcl from the routed DEF of run $run; regenerate it rather than edit it"
puts $out ""
puts $out "The pins of $subject (run $run), in um in the block's own coordinates, whose die starts at"
if {$marks_kept} {
    puts $out [format "y = %.3f um. Positions are the centres of the pin shapes, in order along each edge. The %d pins marked" \
        [expr {$die_south / double($dbu)}] $kept]
    puts $out "kept are those that ``checks/kept_pins.tcl`` holds identical in both revisions."
    puts $out ""
    table $out {pin direction edge layer x y kept} [lmap row $rows {
        lassign $row edge along name direction layer x y mark
        list $name $direction $edge $layer $x $y $mark
    }]
} else {
    puts $out [format "y = %.3f um. Positions are the centres of the pin shapes, in order along each edge. The design has" \
        [expr {$die_south / double($dbu)}]]
    puts $out "one outline, so no pin is held to another revision."
    puts $out ""
    table $out {pin direction edge layer x y} [lmap row $rows {
        lassign $row edge along name direction layer x y
        list $name $direction $edge $layer $x $y
    }]
}
puts $out ""
puts $out "Supply pins, one shape for each vertical strap, with the x of its centre line:"
puts $out ""
table $out {net layer {width (um)} straps {pitch (um)} {first x} {last x}} $supply_rows
close $out
puts "pin table: $rst_file, [llength $rows] signal pins, $kept kept, [dict size $supplies] supply nets"
