# eight chains by location: seven on clk and chain 7 on cmd_clk, so that no chain mixes clocks. The flops of
# a clock are taken in a serpentine over strips from the north edge down and cut into chains of equal length.

# the reduced revision comes with the base revision's chains
set first_input [[$block findBTerm "scan_in\[0\]"] getNet]
if {$first_input ne "NULL" && [llength [$first_input getITerms]] > 0} {
    puts "scan: chains taken from the netlist"
    return
}

set strip_height 60.0
set clk_chains 7
set first_stage_pattern {*stage1*}

# clock of each scan flop
set domain [dict create]
foreach clock {clk cmd_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[is_scan_flop $inst]} {
            dict lappend domain [$inst getName] $clock
        }
    }
}
set main_flops {}
set command_flops {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    set clocks {}
    if {[dict exists $domain [$inst getName]]} {
        set clocks [dict get $domain [$inst getName]]
    }
    switch $clocks {
        clk { lappend main_flops $inst }
        cmd_clk { lappend command_flops $inst }
        default { error "scan flop [$inst getName] is clocked by {$clocks}, not by one clock" }
    }
}

# order by strip, then along the strip, east and west in turn
proc serpentine {insts} {
    set top [[$::block getDieArea] yMax]
    set strip [expr {round($::strip_height * [$::block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {($top - $y) / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# the flops at either end of a chain are port registers, whose clock must arrive near the mean: the registers at
# the SRAM pins are left out there, since the tree delays them to widen the read path, and a chain never ends on
# the first stage of a synchronizer
proc end_flop_ok {inst last} {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first ".u_sram." $name] >= 0} {
        return 0
    }
    return [expr {!$last || ![string match $::first_stage_pattern $name]}]
}

proc settle_ends {chain} {
    foreach end {first last} {
        set index [expr {$end eq "first" ? 0 : [llength $chain] - 1}]
        set step [expr {$end eq "first" ? 1 : -1}]
        set found $index
        while {$found >= 0 && $found < [llength $chain] && ![end_flop_ok [lindex $chain $found] [expr {$end eq "last"}]]} {
            incr found $step
        }
        if {$found < 0 || $found >= [llength $chain]} {
            error "no flop of the chain may stand at its $end end"
        }
        set flop [lindex $chain $found]
        set chain [lreplace $chain $found $found]
        set chain [expr {$end eq "first" ? [linsert $chain 0 $flop] : [concat $chain [list $flop]]}]
    }
    return $chain
}

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port]
        $bterm connect $net
    }
    return $net
}

# the chain's output port leaves its tie cell and joins the last flop's output; a tie left without loads goes
proc drive_port {port net} {
    set bterm [$::block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads [llength [$old getBTerms]]
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $bterm connect $net
}

proc stitch {chain index} {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $::block "[$inst getName]_scan"]
            [$inst findITerm Q] connect $previous
        }
    }
    drive_port "scan_out\[$index\]" $previous
    puts "scan: chain $index, [llength $chain] flops"
}

# chains
set main_flops [serpentine $main_flops]
set length [expr {int(ceil([llength $main_flops] / double($clk_chains)))}]
for {set i 0} {$i < $clk_chains} {incr i} {
    stitch [settle_ends [lrange $main_flops [expr {$i * $length}] [expr {($i + 1) * $length - 1}]]] $i
}
stitch [settle_ends [serpentine $command_flops]] $clk_chains
