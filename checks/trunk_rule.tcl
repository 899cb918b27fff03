set faults {}
proc fail {message} {
    lappend ::faults $message
    puts "FAIL: $message"
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {![file isfile $::env(TRUNK_DB)]} {
    fail "no database $::env(TRUNK_DB)"
    exit 1
}
read_db $::env(TRUNK_DB)
set block [ord::get_db_block]
if {[$block getName] ne $::env(TRUNK_TOP)} {
    fail "the database holds [$block getName], not the design's top $::env(TRUNK_TOP)"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc place {box} {
    lassign $box x0 y0 x1 y1
    return [format "(%.2f, %.2f)" [expr {($x0 + $x1) / 2.0 / $::dbu}] [expr {($y0 + $y1) / 2.0 / $::dbu}]]
}

# width and spacing that the rule asks on each routing layer
set rule_name $::env(TRUNK_RULE)
set rule [$block findNonDefaultRule $rule_name]
if {$rule eq "NULL"} {
    fail "no non-default rule $rule_name in the database"
    exit 1
}
set widths {}
set spacings {}
foreach layer_rule [$rule getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    dict set widths $layer [$layer_rule getWidth]
    dict set spacings $layer [$layer_rule getSpacing]
}
if {[dict size $widths] == 0} {
    fail "the rule $rule_name sets no layer"
    exit 1
}

# nets of the trunk, found by their rule
set trunk_nets {}
foreach net [$block getNets] {
    set net_rule [$net getNonDefaultRule]
    if {$net_rule ne "NULL" && [$net_rule getName] eq $rule_name} {
        dict set trunk_nets [$net getName] $net
    }
}
if {[dict size $trunk_nets] == 0} {
    fail "no net carries the rule $rule_name"
    exit 1
}

# Shapes of the trunk on the rule's layers: wire segments, patches and the metal of every via. Each is entered in
# the bins that its box, grown by the layer's search radius, touches.
set radii {}
dict for {layer spacing} $spacings {
    dict set radii $layer [expr {3 * $spacing}]
}
set bin_size [expr {5 * $dbu}]
set shapes {}
set bins {}
set layer_shapes {}
proc add_shape {net layer kind box} {
    if {![dict exists $::widths $layer]} {
        return
    }
    set id [llength $::shapes]
    lappend ::shapes [list $net $layer $kind $box]
    dict lappend ::layer_shapes $layer $id
    lassign $box x0 y0 x1 y1
    set radius [dict get $::radii $layer]
    for {set bx [expr {($x0 - $radius) / $::bin_size}]} {$bx <= ($x1 + $radius) / $::bin_size} {incr bx} {
        for {set by [expr {($y0 - $radius) / $::bin_size}]} {$by <= ($y1 + $radius) / $::bin_size} {incr by} {
            dict lappend ::bins "$layer $bx $by" $id
        }
    }
}

proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return [list [$via getName] $boxes]
}

set shape [odb::dbShape]
set wires [odb::dbWireShapeItr]
set net_table {}
set via_counts {}
dict for {name net} $trunk_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        fail "trunk net $name has no route"
        continue
    }
    set segments 0
    set vias 0
    $wires begin $wire
    while {[$wires next $shape]} {
        if {[$shape isVia]} {
            lassign [via_boxes $shape] via boxes
            dict incr via_counts $via
            incr vias
            foreach box $boxes {
                add_shape $name [lindex $box 0] "via $via" [lrange $box 1 4]
            }
        } else {
            incr segments
            add_shape $name [[$shape getTechLayer] getName] [expr {[$wires isPatch] ? "patch" : "wire"}] \
                [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    dict set net_table $name [list [$wire getLength] $segments $vias [llength [$net getITerms]]]
}

if {[llength $shapes] == 0} {
    fail "the trunk has no shape on the layers of $rule_name"
    exit 1
}

# pins of the trunk's own cells and SRAMs
set own_pins {}
set pin_boxes {}
dict for {name net} $trunk_nets {
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            dict lappend own_pins "$name [$layer getName]" $box
            dict lappend pin_boxes $name $box
        }
    }
}

# how far a shape reaches beyond the nearest pin of its net
proc pin_reach {net box} {
    if {![dict exists $::pin_boxes $net]} {
        return Inf
    }
    lassign $box x0 y0 x1 y1
    set reach Inf
    foreach pin [dict get $::pin_boxes $net] {
        lassign $pin p0 q0 p1 q1
        set reach [expr {min($reach, max(0, $p0 - $x0, $x1 - $p1, $q0 - $y0, $y1 - $q1))}]
    }
    return $reach
}

# the parts of a box that a list of boxes leaves uncovered
proc uncovered {box covers} {
    set pieces [list $box]
    foreach cover $covers {
        lassign $cover c0 d0 c1 d1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$c0 >= $x1 || $c1 <= $x0 || $d0 >= $y1 || $d1 <= $y0} {
                lappend next $piece
                continue
            }
            if {$x0 < $c0} {
                lappend next [list $x0 $y0 $c0 $y1]
            }
            if {$c1 < $x1} {
                lappend next [list $c1 $y0 $x1 $y1]
            }
            set left [expr {max($x0, $c0)}]
            set right [expr {min($x1, $c1)}]
            if {$y0 < $d0} {
                lappend next [list $left $y0 $right $d0]
            }
            if {$d1 < $y1} {
                lappend next [list $left $d1 $right $y1]
            }
        }
        set pieces $next
    }
    return $pieces
}

# Width. A shape narrower than the rule still holds it where wider wires of its own net or its own pins cover it
# whole, as the metal of a via on a wide wire does. The width of the rest is the lesser side of its box.
set wide {}
foreach entry $shapes {
    lassign $entry net layer kind box
    lassign $box x0 y0 x1 y1
    if {min($x1 - $x0, $y1 - $y0) >= [dict get $widths $layer]} {
        dict lappend wide "$net $layer" $box
    }
}
set shape_widths {}
foreach entry $shapes {
    lassign $entry net layer kind box
    lassign $box x0 y0 x1 y1
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    if {$width < [dict get $widths $layer]} {
        set covers {}
        foreach table [list $wide $own_pins] {
            if {[dict exists $table "$net $layer"]} {
                lappend covers {*}[dict get $table "$net $layer"]
            }
        }
        if {[llength [uncovered $box $covers]] == 0} {
            set width ""
        }
    }
    lappend shape_widths $width
}

# Spacing. Every shape on a rule layer that is not of the trunk shape's own net is a neighbour: wires and vias of
# other nets, the other trunk nets included, special wiring, pins and obstructions of cells and SRAMs, block pins
# and the block's obstructions. The nearest neighbour of each trunk shape within three times the rule's spacing
# is kept.
set nearest {}
set neighbour_counts {}
proc neighbour {layer box owner what} {
    if {![dict exists $::layer_shapes $layer]} {
        return
    }
    lassign $box x0 y0 x1 y1
    set bx0 [expr {$x0 / $::bin_size}]
    set bx1 [expr {$x1 / $::bin_size}]
    set by0 [expr {$y0 / $::bin_size}]
    set by1 [expr {$y1 / $::bin_size}]
    if {($bx1 - $bx0 + 1) * ($by1 - $by0 + 1) > [llength [dict get $::layer_shapes $layer]]} {
        set candidates [dict get $::layer_shapes $layer]
    } else {
        set candidates {}
        for {set bx $bx0} {$bx <= $bx1} {incr bx} {
            for {set by $by0} {$by <= $by1} {incr by} {
                if {[dict exists $::bins "$layer $bx $by"]} {
                    lappend candidates {*}[dict get $::bins "$layer $bx $by"]
                }
            }
        }
        set candidates [lsort -unique -integer $candidates]
    }
    dict incr ::neighbour_counts [lindex $what 0]
    foreach id $candidates {
        lassign [lindex $::shapes $id] net shape_layer kind shape_box
        if {$net eq $owner} {
            continue
        }
        lassign $shape_box s0 t0 s1 t1
        set distance [expr {hypot(max(0, $s0 - $x1, $x0 - $s1), max(0, $t0 - $y1, $y0 - $t1))}]
        if {$distance > [dict get $::radii $layer]} {
            continue
        }
        if {![dict exists $::nearest $id] || $distance < [lindex [dict get $::nearest $id] 0]} {
            dict set ::nearest $id [list $distance $what $box]
        }
    }
}

# routed and special wiring of every net
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $wires begin $wire
        while {[$wires next $shape]} {
            if {[$shape isVia]} {
                lassign [via_boxes $shape] via boxes
                foreach box $boxes {
                    neighbour [lindex $box 0] [lrange $box 1 4] $name "via $via of $name"
                }
            } else {
                neighbour [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]] $name "wire of $name"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                foreach via_box [$box getViaBoxes] {
                    neighbour [[$via_box getTechLayer] getName] [list [$via_box xMin] [$via_box yMin] \
                        [$via_box xMax] [$via_box yMax]] $name "special via of $name"
                }
            } else {
                neighbour [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
                    $name "special wire of $name"
            }
        }
    }
}

# pins and obstructions of the cells and SRAMs that reach a bin of the trunk
set trunk_bins {}
dict for {key ids} $bins {
    dict set trunk_bins [lrange $key 1 2] 1
}
foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    set near 0
    for {set bx [expr {[$bbox xMin] / $bin_size}]} {!$near && $bx <= [$bbox xMax] / $bin_size} {incr bx} {
        for {set by [expr {[$bbox yMin] / $bin_size}]} {$by <= [$bbox yMax] / $bin_size} {incr by} {
            if {[dict exists $trunk_bins "$bx $by"]} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        continue
    }
    set inst_name [$inst getName]
    foreach iterm [$inst getITerms] {
        set owner [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            neighbour [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] $owner \
                "pin $inst_name/[[$iterm getMTerm] getName]"
        }
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
        if {[$obstruction getTechLayer] eq "NULL"} {
            continue
        }
        set rect [$obstruction getBox]
        $transform apply $rect
        neighbour [[$obstruction getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \
            "" "obstruction of $inst_name ([[$inst getMaster] getName])"
    }
}

foreach bterm [$block getBTerms] {
    set owner [expr {[$bterm getNet] eq "NULL" ? "" : [[$bterm getNet] getName]}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            neighbour [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $owner \
                "block pin [$bterm getName]"
        }
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    neighbour [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "" \
        "block obstruction"
}

foreach kind {wire via special pin obstruction} {
    if {![dict exists $neighbour_counts $kind]} {
        fail "no neighbour of kind '$kind' was read on the trunk's layers"
    }
}

# Each shape against the rule. The router reaches a pin with the kit's vias and may leave a short wire at the
# layer's own width there, so a shortfall within the zone round the net's pins is listed and one beyond it fails.
set zone [expr {round($::env(TRUNK_PIN_ZONE) * $dbu)}]
set sections {}
proc section {name lines} {
    dict set ::sections $name $lines
}
set least {}
proc keep_least {key value entry} {
    if {![dict exists $::least $key] || $value < [lindex [dict get $::least $key] 0]} {
        dict set ::least $key [list $value {*}$entry]
    }
}
set shortfalls {}
set counts {}
set id 0
foreach entry $shapes width $shape_widths {
    lassign $entry net layer kind box
    lassign $box x0 y0 x1 y1
    set reach [pin_reach $net $box]
    set area [expr {$reach <= $zone ? "pins" : "away"}]
    dict incr counts "$area $layer shapes"
    set rule_width [dict get $widths $layer]
    set rule_spacing [dict get $spacings $layer]
    set far [expr {$reach == Inf ? "no pin" : "[microns $reach] um from its pins"}]
    if {$width ne "" && ($kind eq "wire" || $width < $rule_width)} {
        keep_least "$area $layer width" $width [list $net $kind $box]
    }
    if {$width ne "" && $width < $rule_width} {
        dict incr counts "$area $layer narrow"
        set message "$net $layer $kind at [place $box] is [microns $width] um wide and\
            [microns [expr {max($x1 - $x0, $y1 - $y0)}]] um long, under the rule's [microns $rule_width] um, $far"
        if {$area eq "away"} {
            fail $message
        } else {
            lappend shortfalls $message
        }
    }
    if {[dict exists $nearest $id]} {
        lassign [dict get $nearest $id] distance what other
        keep_least "$area $layer spacing" $distance [list $net $kind $box $what]
        if {$distance < $rule_spacing} {
            dict incr counts "$area $layer close"
            set message "$net $layer $kind at [place $box] is [microns $distance] um from $what at [place $other],\
                under the rule's [microns $rule_spacing] um, $far"
            if {$area eq "away"} {
                fail $message
            } else {
                lappend shortfalls $message
            }
        }
    }
    incr id
}

# the report
set lines [list [format "%-10s  %9s  %11s  %12s  %14s  %6s" layer "width um" "spacing um" "LEF width um" \
    "LEF spacing um" shapes]]
dict for {layer width} $widths {
    set tech_layer [$tech findLayer $layer]
    set count [expr {[dict exists $layer_shapes $layer] ? [llength [dict get $layer_shapes $layer]] : 0}]
    lappend lines [format "%-10s  %9s  %11s  %12s  %14s  %6d" $layer [microns $width] \
        [microns [dict get $spacings $layer]] [microns [$tech_layer getWidth]] [microns [$tech_layer getSpacing]] \
        $count]
}
set rule_vias [lmap via [$rule getUseVias] {$via getName}]
lappend lines "vias named by the rule: [expr {[llength $rule_vias] ? [join $rule_vias {, }] : {none}}]"
set via_list [lmap {via count} [lsort -stride 2 -index 0 $via_counts] {string cat "$via $count"}]
lappend lines "vias of the trunk: [join $via_list {, }]"
section "rule by layer" $lines

set lines [list [format "%-34s  %9s  %8s  %5s  %4s" net "wire um" segments vias pins]]
foreach name [lsort [dict keys $net_table]] {
    lassign [dict get $net_table $name] length segments vias pins
    lappend lines [format "%-34s  %9.2f  %8d  %5d  %4d" $name [expr {$length / double($dbu)}] $segments $vias $pins]
}
lappend lines "[dict size $trunk_nets] nets carry the rule $rule_name"
set read_list [lmap {kind count} $neighbour_counts {string cat "$count $kind"}]
lappend lines "shapes of other nets and obstructions read on the trunk's layers: [join $read_list {, }]"
section "trunk nets" $lines

proc least_cell {key} {
    if {![dict exists $::least $key]} {
        return [list - -]
    }
    lassign [dict get $::least $key] value net kind box what
    set where "$net $kind [place $box]"
    if {$what ne ""} {
        append where ", $what"
    }
    return [list [microns $value] $where]
}
foreach area {away pins} {
    set lines [list [format "%-8s  %6s  %11s  %13s  %-8s  %-10s  %s" layer shapes "under width" \
        "under spacing" "width um" "spacing um" "least width at; least spacing at, to"]]
    dict for {layer width} $widths {
        if {![dict exists $counts "$area $layer shapes"]} {
            continue
        }
        lassign [least_cell "$area $layer width"] least_width width_place
        lassign [least_cell "$area $layer spacing"] least_spacing spacing_place
        if {$least_spacing eq "-"} {
            set least_spacing "> [microns [dict get $radii $layer]]"
        }
        lappend lines [format "%-8s  %6d  %11d  %13d  %-8s  %-10s  %s; %s" $layer \
            [dict get $counts "$area $layer shapes"] \
            [expr {[dict exists $counts "$area $layer narrow"] ? [dict get $counts "$area $layer narrow"] : 0}] \
            [expr {[dict exists $counts "$area $layer close"] ? [dict get $counts "$area $layer close"] : 0}] \
            $least_width $least_spacing $width_place $spacing_place]
    }
    if {$area eq "away"} {
        section "beyond [microns $zone] um of the net's pins" $lines
    } else {
        section "within [microns $zone] um of the net's pins" $lines
    }
}
section "shortfalls within [microns $zone] um of the net's pins" \
    [concat $shortfalls [list "[llength $shortfalls] shortfalls"]]

set required [list "rule by layer" "trunk nets" "beyond [microns $zone] um of the net's pins" \
    "within [microns $zone] um of the net's pins" "shortfalls within [microns $zone] um of the net's pins"]
set report [open $::env(TRUNK_REPORT) w]
puts $report "Trunk rule $rule_name of $::env(TRUNK_TOP), revision $::env(TRUNK_REVISION) ($::env(TRUNK_DB))"
puts $report "Widths are the lesser side of each shape that no wider shape or pin of its net covers. Spacings\
    are the least distance, corners included, to a shape of another net or an obstruction on the same layer,\
    searched to three times the rule's spacing."
foreach name $required {
    puts $report ""
    puts $report $name
    if {![dict exists $sections $name]} {
        fail "report section '$name' is missing"
        puts $report "MISSING"
        continue
    }
    foreach line [dict get $sections $name] {
        puts $report "  $line"
    }
}
close $report

if {[llength [dict keys $counts "away *"]] == 0} {
    fail "no shape of the trunk lies beyond [microns $zone] um of its pins"
}

proc least_over {area kind} {
    set values {}
    dict for {key entry} $::least {
        if {[lindex $key 0] eq $area && [lindex $key 2] eq $kind} {
            lappend values [lindex $entry 0]
        }
    }
    if {[llength $values] == 0} {
        return -
    }
    return [microns [tcl::mathfunc::min {*}$values]]
}
set pin_narrow 0
set pin_close 0
dict for {key count} $counts {
    if {[lindex $key 0] eq "pins" && [lindex $key 2] eq "narrow"} {
        incr pin_narrow $count
    } elseif {[lindex $key 0] eq "pins" && [lindex $key 2] eq "close"} {
        incr pin_close $count
    }
}
puts "trunk: $::env(TRUNK_TOP) $::env(TRUNK_REVISION), [dict size $trunk_nets] nets of $rule_name, [llength $shapes] shapes;\
    beyond [microns $zone] um of their pins least wire width [least_over away width] um and least spacing\
    [least_over away spacing] um; within it $pin_narrow shapes under the width and $pin_close under the\
    spacing, least [least_over pins width] and [least_over pins spacing] um; [llength $faults] faults"
if {[llength $faults] > 0} {
    exit 1
}
