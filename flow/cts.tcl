source [file join [file dirname [info script]] setup.tcl]
load_stage 3_place

# A buffer beside each clock pin drives the tree. Without it the tree builder put its root buffer at the middle of
# the level below, 950 um from the clk pin, and the pin carried that wire's 0.11 pF, which a lumped pin load in the
# timing views cannot stand for and the chip's driver would see whole. The buffer goes in ahead of the tree, so that
# the tree builder balances the sinks behind it.
set dbu [$block getDbUnitsPerMicron]
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_16]
foreach port {clk cmd_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set buffer [odb::dbInst_create $block $pin_buffer clkbuf_pin_$port]
    set wire [odb::dbNet_create $block clknet_pin_$port]
    $wire setSigType CLOCK
    foreach load [$port_net getITerms] {
        $load disconnect
        $load connect $wire
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $wire
    set pin [[$block findBTerm $port] getBBox]
    $buffer setLocation [expr {round(($notch_x - $margin_x) * $dbu) - 2 * [$pin_buffer getWidth]}] [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts "cts: [$buffer getName] beside the $port pin drives [llength [$wire getITerms]] pins"
}
global_connect
detailed_placement

# clock tree from the notch pins over the L, SRAM clock pins included; IHP's fanout limit of 8 binds the leaves
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 -balance_levels

detailed_placement

# port budgets now count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 4_cts_tree

# setup first, then hold at both corners; the SRAM inputs take a margin for their large hold requirement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_cts

save_stage 4_cts def
