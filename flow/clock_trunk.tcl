# clock distribution ahead of the tree builder

set dbu [$block getDbUnitsPerMicron]
set cell_height [[[lindex [$block getRows] 0] getSite] getHeight]

# cells of the distribution; sizes and lengths are derived in the specification
set pin_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set driver_master [[ord::get_db] findMaster sg13g2_buf_16]
set tap_master [[ord::get_db] findMaster sg13g2_buf_8]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
    return [list $x $y]
}

proc microns {point} {
    return [format "(%.0f, %.0f) um" {*}[lmap value $point {expr {$value / double($::dbu)}}]]
}

# a cell of the distribution, placed with its centre at a point and kept as placed by the repairs
set distribution_cells {}
set distribution_nets {}
proc distribution_cell {master name point input output} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
        [expr {[lindex $point 1] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    lappend ::distribution_cells $inst
    return $inst
}

proc distribution_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::distribution_nets $net
    return $net
}

# SRAM groups from the placed macros: rows of SRAMs aligned in y, and above them stacked pairs, two SRAMs of one
# column whose pin edges face the gap between them (the lower one mirrored)
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set levels {}
foreach inst $srams {
    dict lappend levels [[$inst getBBox] yMin] $inst
}
set rows {}
set stacked {}
foreach y [lsort -integer [dict keys $levels]] {
    set members [dict get $levels $y]
    if {[llength $members] > 1} {
        lappend rows $members
    } else {
        lappend stacked {*}$members
    }
}
if {[llength $rows] < 2 || [llength $stacked] < 2 || [llength $stacked] % 2} {
    error "found [llength $rows] rows of SRAMs and [llength $stacked] SRAMs above them, not rows S and N and\
        stacked pairs"
}

# row N is the northern row, and the south channel lies between it and row S
set row_n [lindex $rows end]
set row_n_west [tcl::mathfunc::min {*}[lmap inst $row_n {[$inst getBBox] xMin}]]
set row_n_south [tcl::mathfunc::min {*}[lmap inst $row_n {[$inst getBBox] yMin}]]
set row_n_north [tcl::mathfunc::max {*}[lmap inst $row_n {[$inst getBBox] yMax}]]

set pairs {}
foreach {lower upper} $stacked {
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" || [$lower_box xMin] != [$upper_box xMin]
        || [$lower_box yMin] < $row_n_north} {
        error "[$lower getName] and [$upper getName] above row N are no stacked pair facing a gap"
    }
    lappend pairs [list $lower $upper]
}
set pair_west [tcl::mathfunc::min {*}[lmap inst $stacked {[$inst getBBox] xMin}]]
set passage [expr {[[[lindex $stacked 0] getBBox] yMin] - $row_n_north}]
puts [format "clock: SRAM rows %d, stacked pairs %d, stack west edge at x = %.2f um, passage above row N %.2f um" \
    [llength $rows] [llength $pairs] [expr {$pair_west / double($dbu)}] [expr {$passage / double($dbu)}]]

# Each stacked pair's gap is a region of its own, a band above row N that reaches halfway to the next pair. A
# single pair's region is the north-west gap.
set pair_regions {}
for {set i 0} {$i < [llength $pairs]} {incr i} {
    lassign [lindex $pairs $i] lower upper
    set name [expr {[llength $pairs] == 1 ? "north_west" : "north_west_[expr {$i + 1}]"}]
    if {$i + 1 < [llength $pairs]} {
        set north [expr {([[$upper getBBox] yMax] + [[[lindex $pairs [expr {$i + 1}] 0] getBBox] yMin]) / 2}]
    } else {
        set north Inf
    }
    dict set pair_regions $name [list $north $lower]
}

# gaps of row N, west to east
set row_n_boxes [lsort -integer -index 0 [lmap inst $row_n {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
set gaps {}
for {set i 1} {$i < [llength $row_n_boxes]} {incr i} {
    lappend gaps [list [lindex $row_n_boxes [expr {$i - 1}] 1] [lindex $row_n_boxes $i 0]]
}

# Sink regions. The south channel lies south of row N's top and east of its west end, the gap of each stacked pair
# above row N east of the stack's west edge, and the west region holds the rest, west of both.
proc region_of {point} {
    lassign $point x y
    if {$x >= $::row_n_west && $y < $::row_n_north} {
        return [expr {$x < $::channel_split ? "channel_west" : "channel_east"}]
    }
    if {$x >= $::pair_west && $y >= $::row_n_north} {
        dict for {name entry} $::pair_regions {
            if {$y < [lindex $entry 0]} {
                return $name
            }
        }
    }
    return west
}

# The regions that the SRAMs enclose: the south channel and each pair's gap. A wire between two of them passes a
# gap of row N, the passage above row N or the strip by the notch, or goes round the SRAMs.
proc side_of {point} {
    set region [region_of $point]
    if {[string match channel_* $region]} {
        return south
    }
    return [expr {[dict exists $::pair_regions $region] ? $region : ""}]
}

# a point outside every SRAM, with a margin of two rows: a clock gate whose registers lie on both sides of a
# macro has its centroid on it
proc off_macros {point} {
    lassign $point x y
    set margin [expr {2 * $::cell_height}]
    foreach inst $::srams {
        set box [$inst getBBox]
        set west [expr {[$box xMin] - $margin}]
        set east [expr {[$box xMax] + $margin}]
        set south [expr {[$box yMin] - $margin}]
        set north [expr {[$box yMax] + $margin}]
        if {$x <= $west || $x >= $east || $y <= $south || $y >= $north} {
            continue
        }
        set moves [list [list [expr {$x - $west}] $west $y] [list [expr {$east - $x}] $east $y] \
            [list [expr {$y - $south}] $x $south] [list [expr {$north - $y}] $x $north]]
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
}

# clock pins, their nets and the gates on them
set clock_ports {clk cmd_clk}
proc clock_gates_on {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates $inst
            lappend gates {*}[clock_gates_on [[$inst findITerm GCLK] getNet]]
        }
    }
    return $gates
}

# register clock pins below a net, through clock gates
proc registers_below {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [$iterm getInst]]
    }
    return [list $x $y]
}

set root {}
set taps {}
set tap_pins {}
set regions {}
set drivers {}
set ways {}
set region_nets {}

# pin buffers: each clock pin drives one buffer placed against it, so the pin's net is a short wire to one input,
# which a lumped pin load in the timing views stands for
foreach port $clock_ports {
    set port_net [[$block findBTerm $port] getNet]
    set pin_box [[$block findBTerm $port] getBBox]
    set root_net [distribution_net clknet_root_$port]
    foreach load [$port_net getITerms] {
        $load disconnect
        $load connect $root_net
    }
    set point [list [expr {round(($notch_x - $margin_x) * $dbu) - [$pin_master getWidth]}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    dict set root $port [distribution_cell $pin_master clkbuf_pin_$port $point $port_net $root_net]
}

# clock gates at the centroid of their registers
set gates {}
foreach port $clock_ports {
    dict set gates $port [clock_gates_on [[[dict get $root $port] findITerm X] getNet]]
    foreach gate [dict get $gates $port] {
        set points [lmap iterm [registers_below [[$gate findITerm GCLK] getNet]] {pin_point $iterm}]
        if {[llength $points] == 0} {
            continue
        }
        set point [off_macros [centroid $points]]
        set master [$gate getMaster]
        $gate setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
            [expr {[lindex $point 1] - [$master getHeight] / 2}]
        puts "clock: gate [$gate getName] to the centroid of [llength $points] registers, [microns $point]"
    }
}

# the registers that capture each SRAM's read data, and the load on the pin net that clocks them
proc root_load {iterm root_net} {
    while {[$iterm getNet] ne $root_net} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set iterm [[$driver getInst] findITerm CLK]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return $iterm
}

set sram_readers {}
foreach inst $srams {
    set readers {}
    foreach output [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] \
            -filter "direction == output"] {
        if {![string match A_DOUT* [get_name $output]]} {
            continue
        }
        foreach endpoint [get_fanout -from $output -endpoints_only] {
            set reader [$block findInst [get_full_name [get_property $endpoint instance]]]
            if {$reader ne "NULL" && ![[$reader getMaster] isBlock]} {
                dict set readers [$reader getName] $reader
            }
        }
    }
    dict set sram_readers $inst [dict values $readers]
}

# Each clock's sinks by region. Loads of the pin net fall in the region of their place, except those that clock
# an SRAM's read registers, which join the SRAM's region, so that an SRAM and its readers hang on one driver.
# The south channel is split at the gap of row N that parts its clk sinks most evenly, never through a macro.
set clk_root_net [[[dict get $root clk] findITerm X] getNet]
set channel_points {}
foreach iterm [registers_below $clk_root_net] {
    set point [pin_point $iterm]
    if {[lindex $point 0] >= $row_n_west && [lindex $point 1] < $row_n_north} {
        lappend channel_points [lindex $point 0]
    }
}
set best ""
foreach gap $gaps {
    set split [expr {([lindex $gap 0] + [lindex $gap 1]) / 2}]
    set west_count 0
    foreach x $channel_points {
        incr west_count [expr {$x < $split}]
    }
    set imbalance [expr {abs(2 * $west_count - [llength $channel_points])}]
    if {$best eq "" || $imbalance < [lindex $best 0]} {
        set best [list $imbalance $split $gap]
    }
}
lassign $best imbalance channel_split split_gap
puts "clock: south channel split at x = [format %.2f [expr {$channel_split / double($dbu)}]] um, the gap of row N\
    from [format %.2f [expr {[lindex $split_gap 0] / double($dbu)}]] to\
    [format %.2f [expr {[lindex $split_gap 1] / double($dbu)}]] um"

foreach port $clock_ports {
    set root_net [[[dict get $root $port] findITerm X] getNet]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                dict set taps $inst [list $port [region_of [center $inst]] $iterm]
                continue
            }
            set point [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? [center $inst] : [pin_point $iterm]}]
            dict set loads $iterm [region_of $point]
        }
    }
    if {$port eq "cmd_clk"} {
        # the command clock serves the configuration path alone, one region
        dict for {iterm region} $loads {
            dict set loads $iterm config
        }
    }
    dict for {inst readers} $sram_readers {
        if {![dict exists $taps $inst] || [lindex [dict get $taps $inst] 0] ne $port} {
            continue
        }
        set region [lindex [dict get $taps $inst] 1]
        set moved 0
        foreach reader $readers {
            set load [root_load [$reader findITerm CLK] $root_net]
            if {$load eq ""} {
                error "read register [$reader getName] of [$inst getName] is not clocked from the $port pin"
            }
            if {[dict get $loads $load] ne $region} {
                dict set loads $load $region
                incr moved
            }
        }
        puts "clock: [$inst getName] in region $region with [llength $readers] read registers, $moved clock loads moved to it"
    }
    dict for {iterm region} $loads {
        dict lappend regions "$port $region" $iterm
    }
}

# a driver for each region at the centroid of its registers, counted through the gates, and a tap for each SRAM
# clock beside its region's driver, ahead of the tree, so that the SRAM is clocked before its read registers
proc name_part {name} {
    return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}
dict for {key iterms} $regions {
    lassign $key port region
    set points {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend points {*}[lmap pin [registers_below [[$inst findITerm GCLK] getNet]] {pin_point $pin}]
        } else {
            lappend points [pin_point $iterm]
        }
    }
    set point [off_macros [centroid $points]]
    set head [distribution_net clknet_head_${port}_$region]
    set region_net [odb::dbNet_create $block clknet_region_${port}_$region]
    $region_net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $region_net
    }
    set driver [distribution_cell $driver_master clkbuf_region_${port}_$region $point $head $region_net]
    dict set drivers $key $driver
    lappend region_nets $region_net
    puts "clock: $port region $region, driver at [microns $point], [llength $iterms] loads over [llength $points] registers"
}

dict for {inst entry} $taps {
    lassign $entry port region iterm
    set key [list $port $region]
    if {![dict exists $drivers $key]} {
        error "SRAM [$inst getName] lies in region $region, which has no registers of $port"
    }
    set driver [dict get $drivers $key]
    regsub {\.u_slot\..*$} [$inst getName] {} slot
    set slot [name_part [lindex [split $slot .] end]]
    set net [distribution_net clknet_tap_$slot]
    $iterm disconnect
    dict set tap_pins $iterm $net
    set tap [distribution_cell $tap_master clkbuf_tap_$slot \
        [center $driver] [[$driver findITerm A] getNet] $net]
    puts "clock: [$inst getName] tapped at [microns [center $driver]], [microns [pin_point $iterm]] away at its pin"
}

# A clock gate whose registers lie in two of the regions that the SRAMs enclose, such as a pair's gap and the
# channel, reaches those on the far side by a leg of its own: a buffer at the near side's corner and one at the far
# side's, joined by a net of the trunk's kind. The channel's corner is its mouth below the split's gap of row N, and
# a pair's corner lies in its gap by the strip beside the notch, so a leg takes the gaps, the passage and the strip
# straight. The tree builder plans a tree net across as a straight wire, and the router takes it round the SRAMs.
set channel_mouth [list $channel_split [expr {$row_n_south - 2 * $cell_height}]]
set corners [dict create south $channel_mouth]
dict for {name entry} $pair_regions {
    dict set corners $name [list [expr {round(($notch_x - $margin_x) * $dbu) - [$trunk_master getWidth]}] \
        [expr {[[[lindex $entry 1] getBBox] yMax] + 2 * $cell_height}]]
}
set crossings 0
foreach port $clock_ports {
    foreach gate [dict get $gates $port] {
        set gated [[$gate findITerm GCLK] getNet]
        set side [side_of [center $gate]]
        set far {}
        foreach iterm [$gated getITerms] {
            set other [side_of [pin_point $iterm]]
            if {[$iterm isInputSignal] && $side ne "" && $other ne "" && $other ne $side} {
                dict lappend far $other $iterm
            }
        }
        dict for {other iterms} $far {
            set leg [distribution_net clknet_cross_$crossings]
            set far_net [odb::dbNet_create $block clknet_far_$crossings]
            $far_net setSigType CLOCK
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $far_net
            }
            distribution_cell $trunk_master clkbuf_cross_$crossings [dict get $corners $side] $gated $leg
            distribution_cell $trunk_master clkbuf_far_$crossings [dict get $corners $other] $leg $far_net
            puts "clock: [$gate getName] in the $side region reaches [llength $iterms] registers in the $other region"
            incr crossings
        }
    }
}

# The trunk. A region in the south channel is reached through the row N gap of the split, and a region west of
# the stack along the gap that the pins face, to its west end; the others are reached straight. Each way from the pin
# buffer has a split beside it and a turn at its corner, so the same three buffers stand ahead of every region
# driver.
dict for {key driver} $drivers {
    lassign $key port region
    set root_point [center [dict get $root $port]]
    set head_point [center $driver]
    if {[string match channel_* $region]} {
        set way channel
        set turn $channel_mouth
    } elseif {[lindex $head_point 0] < $pair_west} {
        set way west
        set turn [list [expr {$pair_west - 10 * $cell_height}] [lindex $root_point 1]]
    } else {
        set way $region
        set turn $head_point
    }
    if {![dict exists $ways "$port $way"]} {
        set leg [distribution_net clknet_split_${port}_$way]
        distribution_cell $trunk_master clkbuf_split_${port}_$way $root_point \
            [[[dict get $root $port] findITerm X] getNet] $leg
        dict set ways "$port $way" $leg
    }
    distribution_cell $trunk_master clkbuf_trunk_${port}_$region $turn [dict get $ways "$port $way"] \
        [[$driver findITerm A] getNet]
    puts "clock: $port trunk to region $region through [microns $turn]"
}

# trunk nets on Metal4 and Metal5, over the SRAMs' blockage, at twice the width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $distribution_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set ::clock_layer_nets [lmap net $distribution_nets {$net getName}]
hook clock_layers
set_dont_touch [get_cells [lmap inst $distribution_cells {$inst getName}]]
