source [file join [file dirname [info script]] .. flow setup.tcl]
set corner $::env(TIMING_CORNER)
set report_dir $::env(TIMING_DIR)
set path_count 5

# one corner to a session, its libraries alone, so that no report takes another corner's delays
set corner_libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs {
    read_liberty $lib
}
read_db $build_dir/8_final.odb
set block [ord::get_db_block]

# both modes on the built tree, with the parasitics that the final stage extracted
set ::clock_tree_built 1
read_checked_sdc func $sdc_file
read_checked_sdc shift $shift_sdc_file
define_scene func -mode func -liberty $corner_libs
define_scene shift -mode shift -liberty $corner_libs
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func
read_spef $build_dir/8_final.spef

source [file join [file dirname [info script]] annotation.tcl]

# a driver without parasitics would be timed as an ideal wire
file mkdir $report_dir
report_parasitic_annotation -report_unannotated > $report_dir/annotation.rpt
set annotation [open $report_dir/annotation.rpt]
lassign [unannotated_loaded [read $annotation]] unannotated open_outputs
close $annotation
if {$unannotated > 0} {
    error "parasitics missing on $unannotated drivers, see $report_dir/annotation.rpt"
}

# setup at the slow corner in func; hold at both corners in func and shift, and in shift also the worst hold
# paths into the scan inputs, which the SRAM inputs would otherwise hide
set reports {}
if {$corner eq "slow"} {
    lappend reports func max setup {}
}
set scan_ends [concat [get_pins */SCD] [get_ports scan_out*]]
lappend reports func min hold {} shift min hold {} shift min scan $scan_ends

# the worst paths of each clock group, which leaves out recovery and removal; the tool's own path objects go
# to JSON for the excerpt, and the same paths in full to text. Timing is brought up to date first, so that none
# of its messages lands in a report.
foreach {mode delay check ends} $reports {
    if {$check eq "scan"} {
        continue
    }
    puts [format "timing: %s %s %s %s, worst slack of every check %.3f ns" $revision $corner $mode $check \
        [worst_slack -$delay -scene $mode]]
}
foreach {mode delay check ends} $reports {
    set to [expr {[llength $ends] ? [list -to $ends] : {}}]
    set text $report_dir/${mode}_$check.rpt
    file delete $text
    foreach clock [all_clocks] {
        set group [get_property $clock name]
        report_checks -path_delay $delay -scenes $mode -path_group $group {*}$to -group_path_count $path_count \
            -sort_by_slack -format json -fields {slew cap fanout} > $report_dir/${mode}_${check}_$group.json
        report_checks -path_delay $delay -scenes $mode -path_group $group {*}$to -group_path_count $path_count \
            -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $text
    }
}

# outlines of the macros, and the places of cells, SRAM pins and ports, for the distances of delay cells
set dbu [$block getDbUnitsPerMicron]
proc microns {values} {
    lmap value $values {format %.3f [expr {$value / double($::dbu)}]}
}

set macros [open $report_dir/macros.txt w]
set places [open $report_dir/places.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $places "[$inst getName] [microns $center]"
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set outline [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    puts $macros "[$inst getName] [[$inst getMaster] getName] [$inst getOrient] $outline"
    foreach iterm [$inst getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found && [$iterm getSigType] eq "SIGNAL"} {
            puts $places "[$inst getName]/[[$iterm getMTerm] getName] [microns [list $x $y]]"
        }
    }
}
foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
        puts $places "[$bterm getName] [microns [list $x $y]]"
    }
}
close $places
close $macros
