package require json
lassign $argv folder work tolerance

# the modes and corners of the sign-off report, each timed in a session of its own from the hand-off alone
set report [json::json2dict [read [open $folder/signoff_report.json]]]
set figures [dict get $report figures]
set pairs {}
dict for {key value} $figures {
    if {[regexp {^(setup|hold)_slack_([a-z0-9]+)_((?:slow|typ|fast)_[A-Za-z0-9_]+)_ns$} $key -> side mode corner]} {
        dict set pairs "$mode $corner" $side $value
    }
}
if {![dict size $pairs]} {
    puts "handoff timing: FAIL the sign-off report has no slack of a mode and corner"
    exit 1
}

file mkdir $work
set failures 0
set largest 0.0
dict for {pair expected} $pairs {
    lassign $pair mode corner
    foreach side {setup hold} {
        if {![dict exists $expected $side]} {
            puts "handoff timing: FAIL the sign-off report has no $side slack for $mode $corner"
            incr failures
        }
    }
    set log $work/timing_${mode}_$corner.log
    set status [catch {
        exec env HANDOFF_DIR=$folder HANDOFF_MODE=$mode HANDOFF_CORNER=$corner \
            sta -no_splash -exit [file join [file dirname [info script]] handoff_timing.tcl] > $log 2>@1
    }]
    set text [read [open $log]]
    foreach line [split $text "\n"] {
        if {[string match "handoff timing: FAIL*" $line]} {
            puts $line
        }
    }
    if {![regexp {handoff timing: \S+ \S+ setup (\S+) hold (\S+) unannotated (\d+) crossings (\d+)} $text -> setup hold unannotated crossings]} {
        puts "handoff timing: FAIL $mode $corner gave no slack, see $log"
        incr failures
        continue
    }
    set verdict pass
    if {$status || $unannotated} {
        set verdict FAIL
    }
    foreach side {setup hold} {
        if {[dict exists $expected $side]} {
            set difference [expr {abs([set $side] - [dict get $expected $side])}]
            set largest [expr {max($largest, $difference)}]
            if {$difference > $tolerance} {
                set verdict FAIL
            }
        }
    }
    if {$verdict ne "pass"} {
        incr failures
    }
    puts [format "handoff timing: %-5s %-16s setup %9.4f ns (sign-off %9.4f), hold %9.4f ns (sign-off %9.4f), %d crossing ends, %d unannotated: %s" \
        $mode $corner $setup [dict get $expected setup] $hold [dict get $expected hold] $crossings $unannotated $verdict]
}
if {$failures} {
    puts "handoff timing: $failures of [dict size $pairs] modes and corners failed in $folder"
    exit 1
}
puts [format "handoff timing: %d modes and corners within %s ns of the sign-off in %s, at most %.2f ps apart" \
    [dict size $pairs] $tolerance $folder [expr {1000 * $largest}]]
