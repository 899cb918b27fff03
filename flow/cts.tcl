source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

source $flow_dir/clock_trunk.tcl
global_connect
detailed_placement

# Trees below each region driver and each clock gate, none on the trunk: with -clk_nets the tree builder builds
# nothing behind a gate, and with a gate's net in the list it rebuilds the whole clock from its pin. The SRAM
# clocks join their taps after the tree, since the builder counts them into the skew that it holds.
set_cts_config -skip_nets [concat $clock_ports [lmap net $distribution_nets {$net getName}]]
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 200
dict for {iterm net} $tap_pins {
    $iterm connect $net
}

# A tree net that still joins pins in two of the regions that the SRAMs enclose, such as a pair's gap and the south
# channel, must pass a gap of row N, the passage or the strip by the notch at up to twice its span, which the tree
# builder took for a straight wire. Such a net takes the trunk's rule and layers, and the largest buffer drives it.
set crossing_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net in $distribution_nets || [llength [$net getITerms]] < 2} {
        continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
        set side [side_of [pin_point $iterm]]
        if {$side ne ""} {
            dict set sides $side 1
        }
    }
    if {[dict size $sides] > 1} {
        set driver [[$net getFirstOutput] getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
            $driver swapMaster $trunk_master
        }
        assign_ndr -ndr clock_trunk -net [$net getName]
        lappend crossing_nets [$net getName]
    }
}
set ::clock_layer_nets $crossing_nets
hook clock_layers
puts "clock: [llength $crossing_nets] tree nets cross the SRAM stack: $crossing_nets"
detailed_placement

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set balance_estimate {estimate_parasitics -placement}
set balance_new_buffers 1
set balance_lift_buffers 1
source $flow_dir/clock_balance.tcl
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_tree

# setup first, then hold at both corners; the SRAM inputs take a margin for their large hold requirement
repair_timing -setup -skip_pin_swap
repair_hold {estimate_parasitics -placement} -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts def
