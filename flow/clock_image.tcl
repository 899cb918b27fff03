set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_IMAGE_DEF)
set block [ord::get_db_block]

foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock} {
    gui::set_display_controls $control visible false
}

# The trunk's nets alone are drawn, with the nets that cross the SRAM stack. The cells are highlighted, and
# marked by rings that make draws over the picture afterwards: yellow pin buffers and trunk cells, red region
# drivers, magenta SRAM taps, cyan clock gates.
set counts {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        gui::focus_net $net
        gui::highlight_net [$net getName] 0
        dict incr counts nets
    }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set scale [expr {$::env(LAYOUT_IMAGE_WIDTH) / double([$die dx])}]
set rings {1 yellow 2 red 3 magenta 4 cyan}
set marks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set group ""
    if {[regexp {^clkbuf_(pin|split|trunk|cross|far)_} $name]} {
        set group 1
    } elseif {[string match clkbuf_region_* $name]} {
        set group 2
    } elseif {[string match clkbuf_tap_* $name]} {
        set group 3
    } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set group 4
    } elseif {[string match clkbuf_balance_* $name]} {
        set group 5
    }
    if {$group ne ""} {
        gui::highlight_inst $name $group
        dict incr counts "group $group"
    }
    if {[dict exists $rings $group]} {
        set box [$inst getBBox]
        set x [expr {round((([$box xMin] + [$box xMax]) / 2 - [$die xMin]) * $scale)}]
        set y [expr {round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2) * $scale)}]
        set radius [expr {$group == 2 ? 14 : 9}]
        dict lappend marks $group "stroke [dict get $rings $group] circle $x,$y [expr {$x + $radius}],$y"
    }
}
set draw [open $::env(LAYOUT_IMAGE_PNG).draw w]
foreach group {4 3 1 2} {
    if {[dict exists $marks $group]} {
        puts $draw [join [dict get $marks $group] \n]
    }
}
close $draw
puts "clock image: $counts"

set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
save_image -area $area -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE_PNG)
