# A copy of a placed DEF whose die and rows reach further east by a number of sites: the same cells in a larger
# outline, as in tclsh checks/floorplan_band_negative.tcl IN.def OUT.def SITES
lassign $argv in_file out_file sites

set in [open $in_file]
set text [read $in]
close $in
if {![regexp {\nDIEAREA([^;]*);} $text -> corners]} {
    error "$in_file has no die area"
}
set xs [lmap {x y} [regexp -all -inline {[-0-9]+} $corners] {set x}]
set die_east [tcl::mathfunc::max {*}$xs]

# the rows that end at the core's east edge, with their step
set core_east 0
foreach {line x count step} [regexp -all -inline -line {^ROW \S+ \S+ ([-0-9]+) [-0-9]+ \S+ DO ([0-9]+) BY 1 STEP ([0-9]+) 0 ;$} $text] {
    set core_east [expr {max($core_east, $x + $count * $step)}]
}
if {$core_east == 0} {
    error "$in_file has no rows"
}

set lines {}
set widened 0
foreach line [split $text "\n"] {
    if {[string match "DIEAREA *" $line]} {
        set line [regsub -all "\\( $die_east " $line "( [expr {$die_east + $sites * $step}] "]
    } elseif {[regexp {^(ROW \S+ \S+ ([-0-9]+) [-0-9]+ \S+ DO )([0-9]+)( BY 1 STEP ([0-9]+) 0 ;)$} $line -> head x count tail step]
        && $x + $count * $step == $core_east} {
        set line "$head[expr {$count + $sites}]$tail"
        incr widened
    }
    lappend lines $line
}
set out [open $out_file w]
puts -nonewline $out [join $lines "\n"]
close $out
puts "negative: die and $widened rows widened by $sites sites at the east edge"
