read_db $::env(UNITS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist

set faults {}
proc fault {message} {
    lappend ::faults $message
    puts "FAIL: $message"
}

# names as inside hoopoe_cm, without the core instance of a top that wraps it
set core_prefix [expr {$::env(UNITS_CORE) eq "" ? "" : "$::env(UNITS_CORE)."}]
proc plain {name} {
    set name [string map {\\ ""} $name]
    if {$::core_prefix ne "" && [string first $::core_prefix $name] == 0} {
        set name [string range $name [string length $::core_prefix] end]
    }
    return $name
}

# units by instance name, as in the top level's RTL, and the top level's own reset register
set slots $::env(UNITS_SLOTS)
if {![string is integer -strict $slots] || $slots < 1} {
    error "UNITS_SLOTS is '$slots', not a slot count"
}
set units {u_framer u_eta_finder u_phi_finder u_eta_allocator u_phi_allocator}
foreach projection {eta phi} {
    for {set s 0} {$s < $slots} {incr s} {
        lappend units "${projection}_slot\[$s\].u_crossbar"
    }
}
foreach projection {eta phi} {
    for {set s 0} {$s < $slots} {incr s} {
        lappend units "${projection}_slot\[$s\].u_slot"
    }
}
lappend units u_declustering u_sorter u_output u_config
set top_prefixes {rst_pin_q}

proc unit_by_name {name} {
    foreach unit $::units {
        if {[string first "$unit." $name] == 0} {
            return $unit
        }
    }
    foreach prefix $::top_prefixes {
        if {[string first $prefix $name] == 0} {
            return top
        }
    }
    return ""
}

# cells and SRAMs, without fill and decap
set cells {}
set srams [dict create]
set spacers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {[$master getName] eq $sram_master} {
        dict set srams $name $inst
        continue
    }
    if {[$master isBlock]} {
        fault "block $name of [$master getName] is not an SRAM of the design"
        continue
    }
    if {[$master isFiller]} {
        incr spacers
        continue
    }
    if {[string match spare_* $name]} {
        set owner($inst) spares
    } else {
        set owner($inst) [unit_by_name $name]
    }
    lappend cells $inst
}

# A cell without a unit in its name (synthesized logic, repair and tree buffers) belongs to the one unit that its
# outputs reach through other such cells, or else to the one unit that reaches its inputs. Clock pins stop the
# search, so the clock tree stays with no unit.
interp recursionlimit {} 100000

proc reached {inst direction} {
    upvar #0 reached_$direction memo
    if {[info exists memo($inst)]} {
        return $memo($inst)
    }
    set memo($inst) {}
    set found [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$direction eq "out" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
            continue
        }
        foreach other [$net getITerms] {
            if {$direction eq "out" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                continue
            }
            if {$direction eq "out" && [[$other getMTerm] getSigType] eq "CLOCK"} {
                dict set found :clock 1
                continue
            }
            set next [$other getInst]
            if {![info exists ::owner($next)]} {
                continue
            }
            if {$::owner($next) ne ""} {
                dict set found $::owner($next) 1
            } else {
                foreach unit [reached $next $direction] {
                    dict set found $unit 1
                }
            }
        }
        if {[llength [$net getBTerms]] > 0} {
            dict set found :port 1
        }
    }
    set memo($inst) [dict keys $found]
    return $memo($inst)
}

proc units_only {list} {
    return [lsearch -all -inline -not -glob $list :*]
}

proc signal_pins {master io} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $io} {
            incr count
        }
    }
    return $count
}

proc has_clock_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# A register or clock gate always carries its unit's name. Logic with two or more inputs that no unit owns is left
# over, unless it is fed by ports and the top unit alone, as the top level's own gates are. Buffers, inverters,
# delay, tie and antenna cells without a unit go to other.
set named 0
foreach inst $cells {
    set master [$inst getMaster]
    set name [plain [$inst getName]]
    if {$owner($inst) ne ""} {
        incr named
        continue
    }
    if {[has_clock_pin $master]} {
        fault "cell $name ([$master getName]) has a clock pin and no unit in its name"
        set owner($inst) other
        continue
    }
    set forward [reached $inst out]
    set forward_units [units_only $forward]
    set backward [reached $inst in]
    set backward_units [units_only $backward]
    if {":clock" in $forward} {
        set owner($inst) other
    } elseif {[llength $forward_units] == 1} {
        set owner($inst) [lindex $forward_units 0]
    } elseif {[llength $backward_units] == 1} {
        set owner($inst) [lindex $backward_units 0]
    } else {
        set owner($inst) other
    }
    set logic [expr {[signal_pins $master INPUT] >= 2 && [signal_pins $master OUTPUT] >= 1}]
    if {$owner($inst) eq "other" && $logic} {
        if {[llength $backward] > 0 && [lsearch -all -inline -not -regexp $backward {^(:port|top)$}] eq ""} {
            set owner($inst) top
        } else {
            fault "cell $name ([$master getName]) is logic that no unit owns, reaching {$forward_units} and\
                reached from {$backward_units}"
        }
    }
}

# every unit and SRAM present
set cell_count [dict create]
foreach inst $cells {
    dict incr cell_count $owner($inst)
}
foreach unit [concat $units top] {
    if {![dict exists $cell_count $unit]} {
        fault "unit $unit matches no cell"
    }
}
set sram_names {}
foreach projection {eta phi} {
    for {set s 0} {$s < $slots} {incr s} {
        set name "${projection}_slot\[$s\].u_slot.u_sram.u_macro"
        lappend sram_names $name
        if {![dict exists $srams $name]} {
            fault "SRAM $name is missing"
        }
    }
}
foreach name [dict keys $srams] {
    if {$name ni $sram_names} {
        fault "SRAM $name belongs to no slot"
    }
}
if {[llength $faults] > 0} {
    error "[llength $faults] faults in the units and SRAMs"
}

# regions from the placed SRAMs: the lowest row is row S, the next row N, and those left over stand in pairs, one
# above the other, from south to north (one pair in hoopoe_cm, two stacked pairs in its derivative)
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set by_row [dict create]
dict for {name inst} $srams {
    dict lappend by_row [[$inst getBBox] yMin] $inst
}
set row_ys [lsort -integer [dict keys $by_row]]
set row_s [dict get $by_row [lindex $row_ys 0]]
set row_n [dict get $by_row [lindex $row_ys 1]]
set above [concat {*}[lmap y [lrange $row_ys 2 end] {dict get $by_row $y}]]
set pairs {}
set aligned [expr {[llength $above] > 0 && [llength $above] % 2 == 0}]
foreach {lower upper} [expr {$aligned ? $above : {}}] {
    lappend pairs [list $lower $upper]
    if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
        set aligned 0
    }
}
if {[llength $row_s] != [llength $row_n] || [llength $row_s] < 2 || !$aligned} {
    error "the SRAMs do not stand in rows S and N of equal length and pairs: [llength $row_s] in the lowest\
        row, [llength $row_n] in the next, [llength $above] above"
}

proc span {insts} {
    set boxes [lmap inst $insts {$inst getBBox}]
    return [list [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
        [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
        [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}

set core [$block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set core_east [um [$core xMax]]
set core_north [um [$core yMax]]
lassign [span $row_s] row_s_west row_s_south row_s_east row_s_north
lassign [span $row_n] row_n_west row_n_south row_n_east row_n_north
set row_west [expr {min($row_s_west, $row_n_west)}]
set channel_middle [expr {($row_n_west + $row_n_east) / 2}]
set regions [list \
    west [list $core_west $core_south $row_west $core_north] \
    channel_west [list $row_west $row_s_north $channel_middle $row_n_south] \
    channel_east [list $channel_middle $row_s_north $core_east $row_n_south]]
set region_titles {west {west} channel_west {channel W} channel_east {channel E} rest {rest}}

# the notch pins face the east end of each north-west gap, so the notch side is taken as the gap's east half
set index 0
foreach pair $pairs {
    incr index
    set suffix ""
    set number ""
    if {[llength $pairs] > 1} {
        set suffix _$index
        set number " $index"
    }
    lassign [span $pair] pair_west pair_south pair_east pair_north
    set gap_south [um [[[lindex $pair 0] getBBox] yMax]]
    set gap_north [um [[[lindex $pair 1] getBBox] yMin]]
    set gap_middle [expr {($pair_west + $pair_east) / 2}]
    dict set regions gap$suffix [list $pair_west $gap_south $gap_middle $gap_north]
    dict set regions notch_side$suffix [list $gap_middle $gap_south $pair_east $gap_north]
    dict set region_titles gap$suffix "NW gap$number"
    dict set region_titles notch_side$suffix "notch side$number"
}
set region_names [concat [dict keys $regions] rest]

proc region_of {x y} {
    dict for {region box} $::regions {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $region
        }
    }
    return rest
}

# area by unit and region, and the area-weighted centroid
set rows [concat $units top spares other]
foreach unit $rows {
    set area($unit) 0.0
    set moment_x($unit) 0.0
    set moment_y($unit) 0.0
    foreach region $region_names {
        set area($unit,$region) 0.0
    }
}
foreach region $region_names {
    set area(all,$region) 0.0
}
set area(all) 0.0
foreach inst $cells {
    set unit $owner($inst)
    set box [$inst getBBox]
    set cell_area [expr {[um [$box getDX]] * [um [$box getDY]]}]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set region [region_of $x $y]
    set area($unit) [expr {$area($unit) + $cell_area}]
    set area($unit,$region) [expr {$area($unit,$region) + $cell_area}]
    set area(all) [expr {$area(all) + $cell_area}]
    set area(all,$region) [expr {$area(all,$region) + $cell_area}]
    set moment_x($unit) [expr {$moment_x($unit) + $cell_area * $x}]
    set moment_y($unit) [expr {$moment_y($unit) + $cell_area * $y}]
}

# longest net on each SRAM's signal pins, by the half-perimeter of its pin box. The clock is left out, because
# before the tree is built its net spans the die.
proc pin_box {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

set sram_rows {}
foreach name $sram_names {
    set inst [dict get $srams $name]
    set longest {0.0 - -}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
        }
        set length [pin_box $net]
        if {$length > [lindex $longest 0]} {
            set longest [list $length [[$iterm getMTerm] getName] [plain [$net getName]]]
        }
    }
    if {[lindex $longest 1] eq "-"} {
        fault "SRAM $name has no signal net"
    }
    set box [$inst getBBox]
    lappend sram_rows [list $name [format "%.2f %.2f %s" [um [$box xMin]] [um [$box yMin]] [$inst getOrient]] \
        {*}$longest]
}
if {[llength $faults] > 0} {
    error "[llength $faults] faults in the SRAM nets"
}

# table, in reStructuredText
proc rule {widths} {
    return [join [lmap width $widths {string repeat = $width}] "  "]
}
proc line {widths values} {
    set fields {}
    foreach width $widths value $values {
        lappend fields [format "%-*s" $width $value]
    }
    return [string trimright [join $fields "  "]]
}

set revision_stage [file rootname [file tail $::env(UNITS_DB)]]
set text {}
lappend text "Units of [file tail [file dirname $::env(UNITS_DB)]] at $revision_stage: [llength $cells] cells,\
    [format %.0f $area(all)] um2, with $spacers fill and decap cells left out. $named cells carry their unit in\
    their name, the rest are assigned by connectivity. Areas in um2, coordinates in um."
lappend text ""

set widths {14 9 9 9 9 10 11 7}
lappend text [rule $widths]
lappend text [line $widths {region {x from} {y from} {x to} {y to} {box area} {cell area} density}]
lappend text [rule $widths]
foreach region $region_names {
    if {$region eq "rest"} {
        lappend text [line $widths [list rest - - - - - [format %.0f $area(all,rest)] -]]
        continue
    }
    lassign [dict get $regions $region] x0 y0 x1 y1
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    lappend text [line $widths [list [dict get $region_titles $region] [format %.2f $x0] [format %.2f $y0] \
        [format %.2f $x1] [format %.2f $y1] [format %.0f $box_area] [format %.0f $area(all,$region)] \
        [format %.1f%% [expr {100 * $area(all,$region) / $box_area}]]]]
}
lappend text [rule $widths]
lappend text ""

set widths [list 24 6 8 {*}[lmap region $region_names {expr {max(10, [string length [dict get $region_titles $region]])}}] \
    7 7]
set titles [concat unit cells area [lmap region $region_names {dict get $region_titles $region}] {{x} {y}}]
lappend text [rule $widths]
lappend text [line $widths $titles]
lappend text [rule $widths]
foreach unit $rows {
    set values [list $unit [expr {[dict exists $cell_count $unit] ? [dict get $cell_count $unit] : 0}] \
        [format %.0f $area($unit)]]
    foreach region $region_names {
        lappend values [format %.0f $area($unit,$region)]
    }
    if {$area($unit) > 0} {
        lappend values [format %.0f [expr {$moment_x($unit) / $area($unit)}]] \
            [format %.0f [expr {$moment_y($unit) / $area($unit)}]]
    } else {
        lappend values - -
    }
    lappend text [line $widths $values]
}
set values [list all [llength $cells] [format %.0f $area(all)]]
foreach region $region_names {
    lappend values [format %.0f $area(all,$region)]
}
lappend text [line $widths [concat $values - -]]
lappend text [rule $widths]
lappend text ""

set widths {38 24 10 44 9}
lappend text [rule $widths]
lappend text [line $widths {SRAM {x, y, orientation} pin {longest net} length}]
lappend text [rule $widths]
foreach sram_row $sram_rows {
    lassign $sram_row name place length pin net
    lappend text [line $widths [list $name $place $pin $net [format %.1f $length]]]
}
lappend text [rule $widths]

set file [open $::env(UNITS_TABLE) w]
puts $file [join $text \n]
close $file
puts "units: [llength $rows] rows, [llength $sram_rows] SRAMs, table $::env(UNITS_TABLE)"
