# the abstract is written over the bounding box from the origin; its shapes are moved to the die's lower left
# corner, its obstructions cut to the L with an OVERLAP outline, TopMetal2 is left to the chip, and a strip of
# Metal3 between the notch pins and the notch edge is left free for their wires
source $build_dir/settings.tcl
set lef_file $views_dir/$top_module.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set text [read [open $lef_file]]
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND $top_module" $text]
if {$start < 0 || $end < 0} {
    error "the abstract has no obstructions to cut"
}
set text [string range $text 0 $start-1][string range $text $end end]

set height [expr {$die_height - $die_south}]
set leg [expr {$notch_y - $die_south}]
set lines {}
foreach line [split $text "\n"] {
    if {[regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set line [format "%s%.3f %.3f %.3f %.3f%s" $head $x0 [expr {$y0 - $die_south}] $x1 [expr {$y1 - $die_south}] $tail]
    } elseif {[regexp {^(\s*)SIZE } $line -> indent]} {
        set line [format "%sSIZE %.3f BY %.3f ;" $indent $die_width $height]
    } elseif {[regexp "^(\\s*)FOREIGN $top_module " $line -> indent]} {
        set line [format "%sFOREIGN %s 0 %.3f ;" $indent $top_module [expr {-$die_south}]]
    } elseif {$line eq "END $top_module"} {
        lappend lines "  OBS" "    LAYER OVERLAP ;"
        lappend lines [format "     POLYGON 0 0 %.3f 0 %.3f %.3f %.3f %.3f %.3f %.3f 0 %.3f ;" \
            $die_width $die_width $leg $notch_x $leg $notch_x $height $height]
        foreach layer {LOCKED LOCKED1 LOCKED2 GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
            set west_edge [expr {$layer eq "Metal3" ? $notch_x - 1.0 : $notch_x}]
            lappend lines "    LAYER $layer ;" [format "     RECT 0 0 %.3f %.3f ;" $die_width $leg]
            lappend lines [format "     RECT 0 %.3f %.3f %.3f ;" $leg $west_edge $height]
        }
        lappend lines "  END"
    }
    lappend lines $line
}
set out [open $lef_file w]
puts -nonewline $out [join $lines "\n"]
close $out
