# reduced outline as the base one predicts it: the south edge moves north by whole steps of eight rows, the fewest
# that remove 8% of the L core, and the base revision's cells and macros must then stay within 48% of what is left
set outline_step 30.24
set outline_removed 0.08
set outline_reduced_limit 48.0

proc reduced_outline {core_width core_area used_area} {
    set strip [expr {$::outline_step * $core_width}]
    set steps [expr {int(ceil($::outline_removed * $core_area / $strip - 1e-9))}]
    set reduced_area [expr {$core_area - $steps * $strip}]
    set removed [expr {100.0 * $steps * $strip / $core_area}]
    set predicted [expr {100.0 * $used_area / $reduced_area}]
    return [list $steps $removed $predicted]
}
