source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $netlist
link_design $top_module

# hoopoe_cm's base outline in the lower half of its band of 43.5 to 43.7%, which leaves the reduced one room under
# 48% for its re-buffering; the derivative, which has no reduced outline, in the middle of 43.5 to 44.0%
set utilization [dict get {hoopoe_cm 0.4355 hoopoe_cm5 0.4375} $top_module]
set site_width 0.48
set row_height 3.78
lassign [planned_areas [ord::get_db_block]] cell_area scan_area macro_area final_cell_area
set core_target [expr {($final_cell_area + $macro_area) / $utilization}]

# the L's core is (W - 2 mx)(W/1.6 - 2 my) - W^2/6.4, solved for W
set margin_x [expr {20 * $site_width}]
set margin_y [expr {2 * $row_height}]
set a [expr {1.0 / 1.6 - 1.0 / 6.4}]
set b [expr {2.0 * $margin_y + 2.0 * $margin_x / 1.6}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set width [expr {($b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# the notch corner on the site and row grid: H a whole number of two rows, then W, a whole number of two sites,
# solved again for the core at that H, which keeps H/W within a fraction of a percent of 1/1.6
set die_height [expr {2 * $row_height * round($width / 1.6 / (2 * $row_height))}]
set width [expr {($core_target + 2 * $margin_x * ($die_height - 2 * $margin_y)) / (0.75 * $die_height - 2 * $margin_y)}]
set die_width [expr {2 * $site_width * round($width / (2 * $site_width))}]
set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $die_width * $die_height / 4}]

puts [format "outline: cells %.0f um2, scan %.0f um2, planned cells %.0f um2, macros %.0f um2" \
    $cell_area $scan_area $final_cell_area $macro_area]
puts [format "outline: W %.2f um (exact %.2f), H %.2f um (H/W %.4f), L core %.0f um2, planned utilization %.2f%%" \
    $die_width $width $die_height [expr {$die_height / $die_width}] $core_area \
    [expr {100.0 * ($final_cell_area + $macro_area) / $core_area}]]
puts [format "outline: die %.0f um2, die over cells and macros %.4f" [expr {$die_width * $die_height}] \
    [expr {$die_width * $die_height / ($final_cell_area + $macro_area)}]]
