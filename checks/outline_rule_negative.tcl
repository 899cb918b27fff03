# a base outline of H = 2.05 mm at 43.5%, where four steps remove less than 8% of the core within its margins and
# five remove nearly 10%, must fail the rule
source [file join [file dirname [info script]] outline_rule.tcl]

set height 2050.0
set width [expr {1.6 * $height}]
set core_width [expr {$width - 2 * 9.6}]
set core_area [expr {$core_width * ($height - 2 * 7.56) - $width * $height / 4}]
lassign [reduced_outline $core_width $core_area [expr {0.435 * $core_area}]] steps removed predicted
puts [format "negative: H %.0f um, %d steps remove %.2f%%, reduced utilization %.2f%%" $height $steps $removed $predicted]
if {$steps == 5 && $predicted > $outline_reduced_limit} {
    puts "OUTLINE NEGATIVE PASS: the rule fails the outline"
} else {
    puts "OUTLINE NEGATIVE FAIL: the rule passes the outline"
    exit 1
}
