# Tracks and guides through the passages by the notch on a globally routed database: the strip between the pair
# and the notch, the passage between row N and the pair, and the row N gap west of the notch. One line a layer,
# with the tracks on it, what global routing may use of them, and the nets whose guides cross the cut.
source flow/setup.tcl
read_views
read_db $::env(STRIP_DB)
source $::env(STRIP_SETTINGS)
source flow/route_settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {$guided == 0} {
    error "the database holds no global routes"
}
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# macros by position: the pair above the notch's south edge, row N below it
set pair {}
set row_n {}
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box yMin]] >= $core_notch_y} {
        lappend pair $box
    } elseif {[um [$box yMax]] <= $core_notch_y && [um [$box yMax]] > $core_notch_y - 2 * 3.78} {
        lappend row_n $box
    }
}
if {[llength $pair] ni {2 4} || [llength $row_n] != 3} {
    error "found [llength $pair] SRAMs in the stacked pairs and [llength $row_n] in row N"
}
set stack [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $pair]
set lower [lindex $stack 0]
set pair_east [um [$lower xMax]]
set lower_south [um [$lower yMin]]
set lower_north [um [$lower yMax]]
set row_n_north [tcl::mathfunc::max {*}[lmap box $row_n {um [$box yMax]}]]
set row_n_south [tcl::mathfunc::min {*}[lmap box $row_n {um [$box yMin]}]]
# the gap of row N nearest the strip: west of the notch in hoopoe_cm, under it in the derivative, whose row N
# starts further east
set gap_west 0.0
set gap_east 0.0
set row_n_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $row_n]
foreach box [lrange $row_n_boxes 0 end-1] next [lrange $row_n_boxes 1 end] {
    set west [um [$box xMax]]
    set east [um [$next xMin]]
    if {$gap_east <= $gap_west || abs(($west + $east) / 2 - $core_notch_x) < abs(($gap_west + $gap_east) / 2 - $core_notch_x)} {
        set gap_west $west
        set gap_east $east
    }
}
if {$gap_east <= $gap_west} {
    error "no gap of row N found"
}
puts [format "strip: %s, pair's lower SRAM from x %.2f to %.2f, y %.2f to %.2f; core notch x %.2f, die notch x %.2f;\
    strip %.2f um wide to the core, %.2f to the die; row N top %.2f, passage %.2f um high; row N gap %.2f to %.2f" \
    $revision [um [$lower xMin]] $pair_east $lower_south $lower_north $core_notch_x $notch_x \
    [expr {$core_notch_x - $pair_east}] [expr {$notch_x - $pair_east}] $row_n_north \
    [expr {$lower_south - $row_n_north}] $gap_west $gap_east]

# Each cut is a line across a passage: along x at y for the strip and the gap, whose tracks run north, and along
# y at x for the passage. A guide crosses it when its box spans the line on a layer of the passage's direction.
# A net on a non-default rule takes its rule's width and spacing in tracks.
proc layer_rule {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 1
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 1
    }
    set pitch [expr {[$layer getPitchX] > 0 ? [$layer getPitchX] : [$layer getPitch]}]
    return [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / $pitch - 1e-6))}]
}

proc cut {name direction at from to} {
    global block dbu tech route_adjustments
    set lines {}
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $layer_name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        if {$vertical != ($direction eq "x")} {
            continue
        }
        set grid [$block findTrackGrid $layer]
        set tracks 0
        if {$vertical} {
            foreach position [$grid getGridX] {
                incr tracks [expr {$position > $from * $dbu && $position < $to * $dbu}]
            }
        } else {
            foreach position [$grid getGridY] {
                incr tracks [expr {$position > $from * $dbu && $position < $to * $dbu}]
            }
        }
        if {![dict exists $route_adjustments $layer_name]} {
            error "no global routing adjustment for $layer_name"
        }
        set capacity [expr {int($tracks * (1.0 - [dict get $route_adjustments $layer_name]))}]
        set nets {}
        set wide {}
        set used 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach guide [$net getGuides] {
                if {[$guide getLayer] ne $layer} {
                    continue
                }
                set box [$guide getBox]
                if {$vertical} {
                    set crosses [expr {[$box yMin] < $at * $dbu && [$box yMax] > $at * $dbu
                        && [$box xMax] > $from * $dbu && [$box xMin] < $to * $dbu}]
                } else {
                    set crosses [expr {[$box xMin] < $at * $dbu && [$box xMax] > $at * $dbu
                        && [$box yMax] > $from * $dbu && [$box yMin] < $to * $dbu}]
                }
                if {$crosses} {
                    lappend nets [$net getName]
                    set footprint [layer_rule $net $layer]
                    incr used $footprint
                    if {$footprint > 1} {
                        lappend wide "[$net getName] ($footprint tracks)"
                    }
                    break
                }
            }
        }
        puts [format "strip: %-8s %-6s %-8s tracks %3d  capacity %3d  nets %3d  used %3d  free %4d  wide: %s" \
            $name $layer_name [expr {$vertical ? "north" : "east"}] $tracks $capacity [llength $nets] $used \
            [expr {$capacity - $used}] [expr {[llength $wide] ? [join $wide ", "] : "none"}]]
        puts "strip: nets $name $layer_name: [join [lsort $nets] { }]"
        lappend lines [list $name $layer_name $tracks $capacity [llength $nets] $used]
    }
    return $lines
}

# the west end of row N, across its middle and 25 um below it, over the 150 um west of it
set row_n_west [tcl::mathfunc::min {*}[lmap box $row_n {um [$box xMin]}]]
# the strip across the lower SRAM's middle, to the die's edge, since global routing uses the margin too
set strip_y [expr {($lower_south + $lower_north) / 2}]
set rows [cut strip x $strip_y $pair_east $notch_x]
set passage_x [expr {$gap_east < $core_notch_x ? ($gap_east + $core_notch_x) / 2 : ($notch_x + $gap_west) / 2}]
lappend rows {*}[cut passage y $passage_x $row_n_north $lower_south]
set gap_y [expr {($row_n_south + $row_n_north) / 2}]
lappend rows {*}[cut gap x $gap_y $gap_west $gap_east]
lappend rows {*}[cut flank x $gap_y [expr {$row_n_west - 150}] $row_n_west]
lappend rows {*}[cut mouth x [expr {$row_n_south - 25}] [expr {$row_n_west - 150}] $row_n_west]

# With a second stacked pair, the nets to its gap pass the first pair's upper SRAM and the second pair's lower one,
# back to back, either by the strip beside the notch or west of the stack: both across the middle of that block.
if {[llength $stack] == 4} {
    set block_y [expr {([um [[lindex $stack 1] yMin]] + [um [[lindex $stack 2] yMax]]) / 2}]
    set stack_west [um [$lower xMin]]
    lappend rows {*}[cut strip_2 x $block_y $pair_east $notch_x]
    lappend rows {*}[cut stack_w x $block_y [expr {$stack_west - 150}] $stack_west]
}

# placed cells beside the mouths: the pair's gap by the strip, and the channel below the row N gap
proc density {name x0 y0 x1 y1} {
    global block dbu
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set w [expr {min([$box xMax], $x1 * $dbu) - max([$box xMin], $x0 * $dbu)}]
        set h [expr {min([$box yMax], $y1 * $dbu) - max([$box yMin], $y0 * $dbu)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + $w * $h / double($dbu * $dbu)}]
        }
    }
    set window [expr {($x1 - $x0) * ($y1 - $y0)}]
    puts [format "strip: density %-22s (%.0f, %.0f) to (%.0f, %.0f): %.0f um2 of cells in %.0f um2, %.1f%%" \
        $name $x0 $y0 $x1 $y1 $area $window [expr {100.0 * $area / $window}]]
}
density "pair's gap by the strip" [expr {$core_notch_x - 100}] $lower_north $core_notch_x [expr {$lower_north + 100}]
density "channel below the gap" [expr {$gap_west - 50}] [expr {$row_n_south - 100}] [expr {$gap_east + 50}] $row_n_south
density "west end of row N" [expr {$row_n_west - 150}] [expr {$row_n_south - 100}] $row_n_west $lower_north

# the trunk's nets through the strip, with their rule and the layers of their guides there
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    set layers {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] > $pair_east * $dbu && [$box yMin] < $lower_north * $dbu && [$box yMax] > $lower_south * $dbu} {
            dict set layers [[$guide getLayer] getName] 1
        }
    }
    if {[dict size $layers]} {
        puts "strip: trunk [$net getName] on rule [[$net getNonDefaultRule] getName] through the strip on [join [lsort [dict keys $layers]] {, }]"
    }
}
