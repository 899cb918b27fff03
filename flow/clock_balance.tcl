# The tree builder balances each region alone, and leaves sibling branches up to 0.2 ns apart and the branches
# behind clock gates up to 0.15 ns off the rest of their region, so the clock is evened out here by delay,
# measured at the slow corner. The stage that sources this sets the estimate to take before each measurement
# (none on extracted wires) and whether new buffers may go in.
set balance_masters [lmap name {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
    [ord::get_db] findMaster $name
}]
set balance_step 0.03
set balance_overshoot 0.01
set balance_slew 0.16
set balance_rounds 6

proc group_of {iterm} {
    set group free
    while {![string match clknet_region_* [[$iterm getNet] getName]]} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
        if {$gate && $group eq "free"} {
            set group $inst
        }
        set iterm [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
    }
    return [list [$iterm getNet] $group]
}

# the stage after the tree finds the tree's own balancing buffers in place, so new names count on from theirs
set balance_count 0
proc balance_buffer {pins} {
    while {[$::block findInst clkbuf_balance_$::balance_count] ne "NULL"
            || [$::block findNet clknet_balance_$::balance_count] ne "NULL"} {
        incr ::balance_count
    }
    set input [[lindex $pins 0] getNet]
    set output [odb::dbNet_create $::block clknet_balance_$::balance_count]
    $output setSigType CLOCK
    foreach iterm $pins {
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        [$iterm getInst] setDoNotTouch $held
    }
    set inst [odb::dbInst_create $::block [lindex $::balance_masters 0] clkbuf_balance_$::balance_count]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}[[[lindex $pins 0] getInst] getLocation]
    $inst setPlacementStatus PLACED
    incr ::balance_count
    return $inst
}

proc remove_balance_buffer {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    $inst setDoNotTouch 0
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            set held [[$iterm getInst] isDoNotTouch]
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $input
            [$iterm getInst] setDoNotTouch $held
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# the size of a buffer that brings the latest of its registers nearest the target without passing it by more
# than the overshoot, and keeps the slew at its loads in bounds; the fastest size where every size is late.
# Returns the miss.
proc fit_size {inst pins target} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set best ""
    set fastest ""
    foreach master $::balance_masters {
        $inst swapMaster $master
        set miss [expr {[latest_of $pins] - $target}]
        set slew 0.0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
            }
        }
        if {$slew > $::balance_slew} {
            continue
        }
        if {$fastest eq "" || $miss < [lindex $fastest 0]} {
            set fastest [list $miss $master]
        }
        if {$miss <= $::balance_overshoot && ($best eq "" || $miss > [lindex $best 0])} {
            set best [list $miss $master]
        }
    }
    if {$best eq ""} {
        set best $fastest
    }
    $inst swapMaster [lindex $best 1]
    $inst setDoNotTouch $held
    return $best
}

proc latest_of {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

proc earliest_of {pins} {
    return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# register clock pins of a clock, SRAMs apart
proc register_clocks {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc report_arrivals {when} {
    foreach clock {clk cmd_clk} {
        set pins [register_clocks $clock]
        puts [format "clock: %s the balance, %s from %.3f to %.3f ns (spread %.3f)" $when $clock [earliest_of $pins] \
            [latest_of $pins] [expr {[latest_of $pins] - [earliest_of $pins]}]]
    }
}

# Below every net of the trees, from the leaves up, the branches that end early against their latest sibling
# take the slowest size that keeps them no later than it, since the builder's sibling branches end up to 0.2 ns
# apart; a smaller buffer also draws less power. Where the slew bound stops that short, a balancing buffer goes
# in ahead of the branch, on a stage that may add cells.
proc registers_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
            lappend pins {*}[registers_of [$output getNet]]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc even_branches {net} {
    set branches {}
    set ends {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1"} {
            set output [[$inst findITerm [expr {$master eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]] getNet]
            even_branches $output
            set pins [registers_of $output]
            if {[llength $pins] == 0} {
                continue
            }
            if {$master ne "sg13g2_slgcp_1"} {
                lappend branches [list $inst $pins]
            }
            lappend ends [latest_of $pins]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend ends [latest_of [list [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]]]
        }
    }
    if {[llength $ends] < 2} {
        return
    }
    set target [tcl::mathfunc::max {*}$ends]
    foreach branch $branches {
        lassign $branch inst pins
        if {$target - [latest_of $pins] < $::balance_step} {
            continue
        }
        set master [$inst getMaster]
        lassign [fit_size $inst $pins $target] miss
        incr ::evened [expr {[$inst getMaster] ne $master}]
        if {-$miss < $::balance_step || !$::balance_new_buffers} {
            continue
        }
        set buffer [balance_buffer [list [$inst findITerm A]]]
        {*}$::balance_estimate
        if {[lindex [fit_size $buffer $pins $target] 0] > $::balance_overshoot} {
            remove_balance_buffer $buffer
            {*}$::balance_estimate
        } else {
            $buffer setDoNotTouch 1
            incr ::evened
        }
    }
}

{*}$balance_estimate
report_arrivals before

set evened 0
foreach net [$block getNets] {
    if {[string match clknet_region_* [$net getName]]} {
        even_branches $net
    }
}
puts "clock: $evened tree buffers resized or added to even out sibling branches"

# Each register belongs to the gate nearest above it, or to its region's free group. Delay goes in ahead of a
# region's driver while the latest group of that region ends early against the latest register of its clock,
# and ahead of a gate while its own group does. A new buffer takes the size whose delay comes nearest the lack,
# and is taken out again where even the fastest overshoots; the arrivals are measured again after every round.
for {set round 0} {$round < $balance_rounds} {incr round} {
    {*}$balance_estimate
    set groups {}
    foreach clock {clk cmd_clk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {![[[$iterm getInst] getMaster] isBlock]} {
                set group [group_of $iterm]
                if {$group ne ""} {
                    dict lappend groups [list $clock {*}$group] $pin
                }
            }
        }
    }
    # Every group is aimed at the latest arrival of its clock, which no delay can bring earlier: a region while
    # its latest group ends early, then each gate's group. That raises the earliest arrivals as far as the latest
    # allows.
    set ends {}
    set latest {}
    set region_latest {}
    dict for {key pins} $groups {
        lassign $key clock net group
        set value [latest_of $pins]
        dict set ends $key $value
        if {![dict exists $latest $clock] || $value > [lindex [dict get $latest $clock] 0]} {
            dict set latest $clock [list $value $key]
        }
        if {![dict exists $region_latest $net] || $value > [lindex [dict get $region_latest $net] 0]} {
            dict set region_latest $net [list $value $key]
        }
    }

    # the places that lack delay, each with its group and the group that it is to meet
    set lacks {}
    set padded_regions {}
    dict for {net entry} $region_latest {
        lassign $entry value key
        lassign [dict get $latest [lindex $key 0]] target reference
        if {$target - $value >= $balance_step} {
            lappend lacks [list [[[$net getFirstOutput] getInst] findITerm A] $key $reference]
            lappend padded_regions $net
        }
    }
    dict for {key value} $ends {
        lassign $key clock net group
        lassign [dict get $latest $clock] target reference
        if {$group ne "free" && $net ni $padded_regions && $target - $value >= $balance_step} {
            lappend lacks [list [$group findITerm CLK] $key $reference]
        }
    }
    if {[llength $lacks] == 0} {
        break
    }

    # A region first resizes the buffer ahead of its driver, and a gate the balancing buffer ahead of it where it
    # has one, a finer step than a new buffer; a new buffer goes in only where that falls short and the stage
    # may add cells.
    set added 0
    set resized 0
    set padded {}
    foreach lack $lacks {
        lassign $lack iterm key reference
        set head [[[$iterm getNet] getFirstOutput] getInst]
        set master [$head getMaster]
        if {[string match clkbuf_region_* [[$iterm getInst] getName]] || [string match clkbuf_balance_* [$head getName]]} {
            lassign [fit_size $head [dict get $groups $key] [latest_of [dict get $groups $reference]]] miss
            if {[$head getMaster] ne $master} {
                incr resized
            }
            if {-$miss < $balance_step} {
                continue
            }
        }
        if {$balance_new_buffers} {
            lappend padded $lack
        }
    }
    set buffers [lmap lack $padded {balance_buffer [list [lindex $lack 0]]}]
    {*}$balance_estimate
    foreach buffer $buffers lack $padded {
        lassign $lack iterm key reference
        set target [latest_of [dict get $groups $reference]]
        if {[lindex [fit_size $buffer [dict get $groups $key] $target] 0] > $balance_overshoot} {
            remove_balance_buffer $buffer
        } else {
            $buffer setDoNotTouch 1
            incr added
        }
    }
    puts "clock: balance round $round, [dict size $ends] groups, latest clk arrival\
        [format %.3f [lindex [dict get $latest clk] 0]] ns, $added buffers added, $resized resized"
    if {$added + $resized == 0} {
        break
    }
}

# Early branches. The steps above aim the latest register of each branch and group at the latest of its clock, so
# a branch whose registers spread widely keeps its earliest ones where the builder left them, 0.15 ns or more
# ahead of the rest. From each region driver down, a branch whose earliest register lies more than the window
# before the latest of its clock is delayed at its root as far as its own latest register allows: a slower size
# first, then a balancing buffer ahead of it where the stage may add cells. A branch without that room is searched
# below in the same way, so the delay goes in at the highest node that holds only early registers.
set balance_window 0.15
set balance_lift_rounds 3

proc lift_branch {iterm floor latest} {
    set inst [$iterm getInst]
    set gate [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
    set output [[$inst findITerm [expr {$gate ? "GCLK" : "X"}]] getNet]
    set pins [registers_of $output]
    if {[llength $pins] == 0 || [earliest_of $pins] >= $floor} {
        return
    }
    if {$latest - [latest_of $pins] >= $::balance_step} {
        set master [$inst getMaster]
        if {!$gate && (![$inst isDoNotTouch] || [string match clkbuf_balance_* [$inst getName]])} {
            fit_size $inst $pins $latest
            incr ::lift_resized [expr {[$inst getMaster] ne $master}]
        }
        if {[earliest_of $pins] < $floor && $::balance_lift_buffers} {
            set buffer [balance_buffer [list $iterm]]
            {*}$::balance_estimate
            if {[lindex [fit_size $buffer $pins $latest] 0] > $::balance_overshoot} {
                remove_balance_buffer $buffer
                {*}$::balance_estimate
            } else {
                $buffer setDoNotTouch 1
                incr ::lift_added
            }
        }
    }
    if {[earliest_of $pins] >= $floor} {
        return
    }
    foreach load [$output getITerms] {
        set master [[[$load getInst] getMaster] getName]
        if {[$load isInputSignal] && ([string match sg13g2_buf_* $master] || $master eq "sg13g2_slgcp_1")} {
            lift_branch $load $floor $latest
        }
    }
}

for {set round 0} {$round < $balance_lift_rounds} {incr round} {
    {*}$balance_estimate
    set changed 0
    foreach clock {clk cmd_clk} {
        set lift_added 0
        set lift_resized 0
        set pins [register_clocks $clock]
        set latest [latest_of $pins]
        set floor [expr {$latest - $balance_window}]
        set earliest [earliest_of $pins]
        foreach net [$block getNets] {
            if {[string match clknet_region_${clock}_* [$net getName]]} {
                lift_branch [[[$net getFirstOutput] getInst] findITerm A] $floor $latest
            }
        }
        puts [format "clock: lift round %d, %s from %.3f to %.3f ns before, %d buffers added, %d resized" $round \
            $clock $earliest $latest $lift_added $lift_resized]
        incr changed [expr {$lift_added + $lift_resized}]
    }
    if {$changed == 0} {
        break
    }
}

{*}$balance_estimate
report_arrivals after
