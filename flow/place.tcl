source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan
source $flow_dir/pair_region.tcl

# Every net between the south channel and the pair turns round the west end of row N, so a soft blockage keeps
# the cells out of a corridor along that end, from below row N up to the pair, and leaves its tracks to the routes.
# The reduced revision's channel is 121 um lower for the same logic, and nearly all of its first global route's
# overflow lay within 130 um west of that end and 100 um below row N, so its corridor is that wide and reaches that
# far down (runs/strip-1.rst). The derivative's stacked pairs reach 70 um further west than row N, and its nets to
# their gaps run on along the stack's west edge, where a third of its first global route's overflow lay, so its
# corridor of the same size starts west of the stack (runs/floorplan-5.rst).
set row_n {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && $inst ni $pair_srams
        && [[$inst getBBox] yMin] > $notch_y * $dbu / 2} {
        lappend row_n [$inst getBBox]
    }
}
set row_n_west [tcl::mathfunc::min {*}[lmap box $row_n {$box xMin}]]
set row_n_south [tcl::mathfunc::min {*}[lmap box $row_n {$box yMin}]]
set stack_west [tcl::mathfunc::min {*}[lmap inst $pair_srams {[$inst getBBox] xMin}]]
set wide_corridor [expr {$revision eq "reduced" || $top_module eq "hoopoe_cm5"}]
set corridor_width [expr {$wide_corridor ? 130 : 85}]
set corridor_below [expr {$wide_corridor ? 100 : 50}]
set corridor [odb::dbBlockage_create $block [expr {min($row_n_west, $stack_west) - round($corridor_width * $dbu)}] \
    [expr {$row_n_south - round($corridor_below * $dbu)}] $row_n_west [[$lower getBBox] yMax]]
$corridor setSoft

# The cells fill a fifth of the free core. A density of 0.4 spreads them over about half of it, where 0.5 packed
# them against the west pins and, with the same fence, left one placement in three at 0.16 ns after global routing.
set density 0.4

# another placement draw by LAYOUT_SEED, for experiments; the flow's own is 1
set seed 1
if {[info exists ::env(LAYOUT_SEED)] && $::env(LAYOUT_SEED) ne ""} {
    set seed $::env(LAYOUT_SEED)
}

# The derivative's cluster finders rank the strips of each group in a cone of simple gates, which the placer packed
# into a few gcells that its first global route overflowed by one or two horizontal tracks (runs/floorplan-5.rst).
# The gates that feed the finders' registers alone take a site of padding on either side.
if {$top_module eq "hoopoe_cm5"} {
    proc finder_fanout {inst} {
        if {[info exists ::finder_reach($inst)]} {
            return $::finder_reach($inst)
        }
        set ::finder_reach($inst) 0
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
                if {[regexp {^_[0-9]+_$} [$next getName]]} {
                    set member [finder_fanout $next]
                } else {
                    set member [regexp {u_(eta|phi)_finder\.} [$next getName]]
                }
                if {!$member} {
                    return 0
                }
                set reached 1
            }
        }
        set ::finder_reach($inst) $reached
        return $reached
    }
    set finder_gates {}
    foreach inst [$block getInsts] {
        if {[regexp {^_[0-9]+_$} [$inst getName]] && [finder_fanout $inst]} {
            lappend finder_gates [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $finder_gates] -left 1 -right 1
    puts "place: [llength $finder_gates] gates of the cluster finders padded"
}

# a first placement by wire length alone gives the flops the places by which the chains are stitched
global_placement -density $density -skip_io -random_seed $seed
source $flow_dir/scan_stitch.tcl
write_verilog $build_dir/2_scan.v

# The placer's own buffering is left to repair, since the pair's fence would keep its new buffers out of the gap,
# away from the nets that they drive.
global_placement -density $density -timing_driven -keep_resize_below_overflow 0 -skip_initial_place \
    -random_seed $seed
remove_pair_region
source $flow_dir/spares.tcl
detailed_placement
estimate_parasitics -placement
report_stage 2_global_place
save_stage 2_global_place def verilog
check_design $build_dir/reports/2_global_place_checks.rpt
