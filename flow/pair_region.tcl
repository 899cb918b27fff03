# The slots of each stacked pair of the north-west leg are held in the gap of their pair during global placement.
# Placed by wire length alone, their coincidence logic straddles row N: a window register in the channel feeds an
# AND gate at the SRAM pins, whose result returns to the channel, through the 9.6 um gaps of row N and the strip by
# the notch. Those nets detour by up to 2 mm at global routing. The crossbars stay free, since held beside the pair
# they draw the 192 confirm bits of each projection through the same passages.

# the stacked pairs: the SRAMs above the notch's south edge, taken two by two from the south, MX below R0
set dbu [$block getDbUnitsPerMicron]
set pair_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    if {([$box yMin] + [$box yMax]) / 2.0 > $notch_y * $dbu} {
        lappend pair_srams $inst
    }
}
if {[llength $pair_srams] == 0 || [llength $pair_srams] % 2} {
    error "found [llength $pair_srams] SRAMs above the notch, not whole pairs"
}
set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $pair_srams]
set pairs {}
foreach {lower upper} $stack {
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"} {
        error "SRAMs [$lower getName] and [$upper getName] are no pair facing its gap"
    }
    lappend pairs [list $lower $upper]
}

proc in_pair_unit {inst} {
    set name [string map {\\ ""} [$inst getName]]
    foreach unit $::pair_units {
        if {[string first "$unit." $name] == 0} {
            return 1
        }
    }
    return 0
}

# Synthesized logic keeps no unit in its name. It joins the pair when every register and SRAM pin that its
# outputs reach through other such logic belongs to the pair's slots.
interp recursionlimit {} 100000
proc pair_fanout {inst} {
    if {[info exists ::pair_reach($inst)]} {
        return $::pair_reach($inst)
    }
    set ::pair_reach($inst) 0
    set reached 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {![$other isInputSignal]} {
                continue
            }
            set next [$other getInst]
            if {[[$next getMaster] isBlock]} {
                set member [expr {$next in $::pair_members}]
            } elseif {[regexp {^_[0-9]+_$} [$next getName]]} {
                set member [pair_fanout $next]
            } else {
                set member [in_pair_unit $next]
            }
            if {!$member} {
                return 0
            }
            set reached 1
        }
    }
    set ::pair_reach($inst) $reached
    return $reached
}

# The derivative's window registers of a pair's two slots are held in the west end of their gap, 150 um long. Their
# nets from the crossbars in the south channel otherwise end along the whole gap, and those for its east end took
# the strip by the notch, which they overflowed (runs/floorplan-5.rst). Inside the gap the windows spread on the
# horizontal layers, which the gap has to spare.
set window_hold [dict get {hoopoe_cm 0 hoopoe_cm5 150} $top_module]

proc group_cells {name box cells} {
    set region [odb::dbRegion_create $::block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    foreach inst $cells {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    lappend ::pair_regions $region
    lappend ::pair_groups $group
    return $area
}

# one region for each pair: its gap, a row clear of each SRAM
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set pair_regions {}
set pair_groups {}
set pairs_done {}
foreach pair_members $pairs {
    lassign $pair_members lower upper

    # slot units of the pair, such as eta_slot[3].u_slot, from the SRAM names
    set pair_units {}
    foreach inst $pair_members {
        if {![regexp {^(.*(eta|phi)_slot\[[0-9]+\]\.u_slot)\.} [string map {\\ ""} [$inst getName]] -> unit]} {
            error "no slot found in the SRAM name [$inst getName]"
        }
        lappend pair_units $unit
    }

    array unset pair_reach
    set pair_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {[in_pair_unit $inst] || ([regexp {^_[0-9]+_$} [$inst getName]] && [pair_fanout $inst])} {
            lappend pair_cells $inst
        }
    }

    set window_cells {}
    if {$window_hold > 0} {
        set slot_cells {}
        foreach inst $pair_cells {
            set name [string map {\\ ""} [$inst getName]]
            if {[lsearch -exact [lmap unit $pair_units {string first "$unit.window_q\[" $name}] 0] >= 0} {
                lappend window_cells $inst
            } else {
                lappend slot_cells $inst
            }
        }
        set pair_cells $slot_cells
    }

    set gap [list [[$lower getBBox] xMin] [expr {[[$lower getBBox] yMax] + $row_step}] \
        [[$lower getBBox] xMax] [expr {[[$upper getBBox] yMin] - $row_step}]]
    set index [llength $pairs_done]
    set area [group_cells [expr {$index ? "pair_slots_$index" : "pair_slots"}] $gap $pair_cells]
    puts [format "region: %s, %d cells, %.0f um2, in (%s) um" [join $pair_units " and "] [llength $pair_cells] \
        $area [lmap value $gap {format %.2f [expr {$value / double($dbu)}]}]]
    if {[llength $window_cells] > 0} {
        set window_box [lreplace $gap 2 2 [expr {[lindex $gap 0] + round($window_hold * $dbu)}]]
        set area [group_cells pair_windows_$index $window_box $window_cells]
        puts [format "region: windows of %s, %d registers, %.0f um2, in (%s) um" [join $pair_units " and "] \
            [llength $window_cells] $area [lmap value $window_box {format %.2f [expr {$value / double($dbu)}]}]]
    }
    lappend pairs_done $pair_members
}

# the lowest pair, which the corridor at the west end of row N reaches
lassign [lindex $pairs 0] lower upper

# The groups are fences while they stand, which would keep repair buffers out of the gaps, so they are removed once
# global placement is done.
proc remove_pair_region {} {
    foreach pair_group $::pair_groups pair_region $::pair_regions {
        foreach inst [$pair_group getInsts] {
            $pair_group removeInst $inst
        }
        odb::dbGroup_destroy $pair_group
        odb::dbRegion_destroy $pair_region
    }
}
