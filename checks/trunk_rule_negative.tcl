set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_db $::env(NEGATIVE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(NEGATIVE_FAULT)

set rule [$block findNonDefaultRule $::env(NEGATIVE_RULE)]
if {$rule eq "NULL"} {
    error "no non-default rule $::env(NEGATIVE_RULE)"
}
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
        lappend trunk_nets $net
    }
}
if {[llength $trunk_nets] == 0} {
    error "no net carries the rule $::env(NEGATIVE_RULE)"
}

# the longest wire of the trunk
set shape [odb::dbShape]
set wires [odb::dbWireShapeItr]
set target {}
foreach net $trunk_nets {
    $wires begin [$net getWire]
    while {[$wires next $shape]} {
        if {[$shape isVia] || [$wires isPatch]} {
            continue
        }
        set length [expr {max([$shape getDX], [$shape getDY])}]
        if {$target eq "" || $length > [lindex $target 0]} {
            set target [list $length $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                [$shape yMax]]
        }
    }
}
lassign $target length net layer x0 y0 x1 y1
set place [format "(%.2f, %.2f)" [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
set horizontal [expr {$x1 - $x0 > $y1 - $y0}]

# a path of one segment, between the ends of a box's centre line, at the width of a layer rule or the layer's own
proc segment {encoder layer box layer_rule} {
    lassign $box x0 y0 x1 y1
    if {$layer_rule eq ""} {
        $encoder newPath $layer ROUTED
    } else {
        $encoder newPath $layer ROUTED $layer_rule
    }
    if {$x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        set extension [expr {($y1 - $y0) / 2}]
        $encoder addPoint [expr {$x0 + $extension}] $y
        $encoder addPoint [expr {$x1 - $extension}] $y
    } else {
        set x [expr {($x0 + $x1) / 2}]
        set extension [expr {($x1 - $x0) / 2}]
        $encoder addPoint $x [expr {$y0 + $extension}]
        $encoder addPoint $x [expr {$y1 - $extension}]
    }
}

switch $fault {
    narrow {
        # the net's route is written again shape by shape, with the target at the layer's own width
        set paths {}
        $wires begin [$net getWire]
        while {[$wires next $shape]} {
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                lappend paths [list via [$shape getTechVia] [$shape getVia] [$shape getViaXY]]
            } elseif {[$wires isPatch]} {
                lappend paths [list patch [$shape getTechLayer] $box]
            } else {
                lappend paths [list wire [$shape getTechLayer] $box]
            }
        }
        odb::dbWire_destroy [$net getWire]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        foreach path $paths {
            switch [lindex $path 0] {
                via {
                    lassign $path kind tech_via block_via point
                    set via [expr {$tech_via eq "NULL" ? $block_via : $tech_via}]
                    $encoder newPath [$via getBottomLayer] ROUTED
                    $encoder addPoint {*}$point
                    if {$tech_via eq "NULL"} {
                        $encoder addVia $block_via
                    } else {
                        $encoder addTechVia $tech_via
                    }
                }
                patch {
                    lassign $path kind patch_layer box
                    lassign $box p0 q0 p1 q1
                    set x [expr {($p0 + $p1) / 2}]
                    set y [expr {($q0 + $q1) / 2}]
                    $encoder newPath $patch_layer ROUTED
                    $encoder addPoint $x $y
                    $encoder addRect [expr {$p0 - $x}] [expr {$q0 - $y}] [expr {$p1 - $x}] [expr {$q1 - $y}]
                }
                wire {
                    lassign $path kind wire_layer box
                    set layer_rule [$rule getLayerRule $wire_layer]
                    if {$box eq [list $x0 $y0 $x1 $y1] || $layer_rule eq "NULL"} {
                        set layer_rule ""
                    }
                    segment $encoder $wire_layer $box $layer_rule
                }
            }
        }
        $encoder end
        set width [format %.3f [expr {[$layer getWidth] / double($dbu)}]]
        set expected "[$net getName] [$layer getName] wire at $place is $width um wide"
    }
    close {
        # a wire of a new net beside the middle of the target, closer than the rule's spacing by 0.1 um
        set spacing [[$rule getLayerRule $layer] getSpacing]
        set gap [expr {$spacing - round(0.1 * $dbu)}]
        set half [expr {[$layer getWidth] / 2}]
        set reach [expr {10 * $dbu}]
        set neighbour [odb::dbNet_create $block trunk_negative_neighbour]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $neighbour]
        if {$horizontal} {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {$y1 + $gap + $half}]
            segment $encoder $layer [list [expr {$x - $reach}] [expr {$y - $half}] [expr {$x + $reach}] \
                [expr {$y + $half}]] ""
        } else {
            set x [expr {$x1 + $gap + $half}]
            set y [expr {($y0 + $y1) / 2}]
            segment $encoder $layer [list [expr {$x - $half}] [expr {$y - $reach}] [expr {$x + $half}] \
                [expr {$y + $reach}]] ""
        }
        $encoder end
        set distance [format %.3f [expr {$gap / double($dbu)}]]
        set expected "[$net getName] [$layer getName] wire at $place is $distance um from wire of [$neighbour getName]"
    }
    unassigned {
        # the rule taken off every net that carries it
        foreach trunk_net $trunk_nets {
            $trunk_net setNonDefaultRule NULL
        }
        set expected "no net carries the rule $::env(NEGATIVE_RULE)"
    }
    default {
        error "unknown fault $fault"
    }
}

write_db $::env(NEGATIVE_OUTPUT)
set file [open $::env(NEGATIVE_OUTPUT).expected w]
puts $file $expected
close $file
puts "negative: $fault, expecting: $expected"
