set lef_file $::env(PIN_ACCESS_LEF)
set work $::env(PIN_ACCESS_WORK)
set top $::env(PIN_ACCESS_TOP)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(PIN_ACCESS_THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef_file

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    error "$lef_file has no macro $top"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# the margin is a whole number of tracks in x (0.48 um) and y (0.42 um), so the block's pins stay on the top's tracks
set margin [expr {round(50.4 * $dbu)}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

# the notch is the part of the bounding box outside the OVERLAP outline, whose corners give its west edge
set notch_x $width
foreach obstruction [$master getPolygonObstructions] {
    if {[[$obstruction getTechLayer] getName] ne "OVERLAP"} {
        continue
    }
    set points [[$obstruction getPolygon] getPoints]
    for {set index 0} {$index < [$points size]} {incr index} {
        set x [[$points get $index] getX]
        if {$x > 0 && $x < $notch_x} {
            set notch_x $x
        }
    }
}
if {$notch_x == $width} {
    error "$lef_file has no L-shaped OVERLAP outline"
}

# signal pins of the block by the edge they stand on
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] != 1} {
        error "pin $name has [llength $boxes] shapes, one expected"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 == 0} {
        set side west
    } elseif {$y0 == 0} {
        set side south
    } elseif {$y1 == $height} {
        set side north
    } elseif {abs($x1 - $notch_x) < $dbu} {
        set side notch
    } else {
        error "pin $name at [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] um is on no edge"
    }
    dict set pins $name [list $side $layer $x0 $y0 $x1 $y1 [string tolower [$mterm getIoType]]]
}

# a top pin beside each block pin on the same side of the die, 0.72 um deep like the block's. The notch pins go to
# the north edge east of the notch's west edge, the highest pin first, so that their wires need not cross.
set depth [expr {round(0.72 * $dbu)}]
set notch_pitch [expr {round(4.8 * $dbu)}]
set notch_pins {}
dict for {name pin} $pins {
    if {[lindex $pin 0] eq "notch"} {
        lappend notch_pins [list $name [lindex $pin 3]]
    }
}
set notch_order [lmap pin [lsort -integer -decreasing -index 1 $notch_pins] {lindex $pin 0}]
set half [expr {round(0.1 * $dbu)}]
set top_pins {}
set sides {}
foreach {name pin} $pins {
    lassign $pin side layer x0 y0 x1 y1
    dict incr sides $side
    set x0 [expr {$x0 + $margin}]
    set x1 [expr {$x1 + $margin}]
    set y0 [expr {$y0 + $margin}]
    set y1 [expr {$y1 + $margin}]
    switch $side {
        west {
            set box [list 0 $y0 $depth $y1]
        }
        south {
            set box [list $x0 0 $x1 $depth]
        }
        north {
            set box [list $x0 [expr {$die_height - $depth}] $x1 $die_height]
        }
        notch {
            set index [lsearch -exact $notch_order $name]
            set x [expr {$notch_x + $margin + ($index + 1) * $notch_pitch}]
            set layer Metal2
            set box [list [expr {$x - $half}] [expr {$die_height - $depth}] [expr {$x + $half}] $die_height]
        }
    }
    dict set top_pins $name [list $layer {*}$box]
}

# the top as DEF: the block fixed at the margin, and a net from each of its signal pins to the top pin beside it
set top_def $work/top.def
set out [open $top_def w]
puts $out "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ${top}_chip ;"
puts $out "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $out "COMPONENTS 1 ;\n- u_block $top + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $out "PINS [dict size $top_pins] ;"
dict for {name shape} $top_pins {
    lassign $shape layer x0 y0 x1 y1
    set direction [string toupper [lindex [dict get $pins $name] 6]]
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    puts $out "- $name + NET $name + DIRECTION $direction + USE SIGNAL"
    puts $out "  + LAYER $layer ( [expr {$x0 - $x}] [expr {$y0 - $y}] ) ( [expr {$x1 - $x}] [expr {$y1 - $y}] ) + FIXED ( $x $y ) N ;"
}
puts $out "END PINS\nNETS [dict size $top_pins] ;"
dict for {name shape} $top_pins {
    puts $out "- $name ( PIN $name ) ( u_block $name ) + USE SIGNAL ;"
}
puts $out "END NETS\nEND DESIGN"
close $out
read_def $top_def
puts [format "pin access: die %.2f by %.2f um, block at %.2f %.2f um, %d signal pins (%s)" \
    [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}] [expr {$margin / double($dbu)}] \
    [expr {$margin / double($dbu)}] [dict size $pins] [join [lmap {side count} $sides {list $side $count}] ", "]]

# tracks as in the block
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -x_offset 0 -y_pitch 0.42 -y_offset 0
}

set_routing_layers -signal Metal1-Metal5
global_route -verbose

# the router stops at the first pin that it cannot reach; the DEF is written all the same, for the count
set routed [expr {![catch {detailed_route -output_drc $work/route_drc.rpt -verbose 1} message]}]
write_def $work/routed.def
if {!$routed} {
    error "the router stopped: $message"
}
puts "pin access: routed"
