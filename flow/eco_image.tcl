set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(LAYOUT_IMAGE_DEF)
set block [ord::get_db_block]

foreach {control value} $::env(LAYOUT_IMAGE_CONTROLS) {
    gui::set_display_controls $control visible $value
}

proc names_of {file} {
    set handle [open $file]
    set names [lsearch -all -inline -not [split [read $handle] \n] {}]
    close $handle
    return $names
}

# the changed nets alone are drawn, over the cells, and the spares that the change uses are highlighted
foreach name [names_of $::env(ECO_IMAGE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    gui::focus_net $net
    gui::highlight_net $name 0
}
foreach name [names_of $::env(ECO_IMAGE_SPARES)] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name"
    }
    gui::highlight_inst $name 1
}

# the box of the changed nets, with a margin
set dbu [$block getDbUnitsPerMicron]
set box {}
foreach name [names_of $::env(ECO_IMAGE_NETS)] {
    foreach iterm [[$block findNet $name] getITerms] {
        set inst_box [[$iterm getInst] getBBox]
        if {[[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
            continue
        }
        lappend box [list [$inst_box xMin] [$inst_box yMin]]
    }
}
set margin [expr {100 * $dbu}]
set x_min [expr {max(0, [tcl::mathfunc::min {*}[lmap point $box {lindex $point 0}]] - $margin) / $dbu}]
set y_min [expr {max(0, [tcl::mathfunc::min {*}[lmap point $box {lindex $point 1}]] - $margin) / $dbu}]
set x_max [expr {([tcl::mathfunc::max {*}[lmap point $box {lindex $point 0}]] + $margin) / $dbu}]
set y_max [expr {([tcl::mathfunc::max {*}[lmap point $box {lindex $point 1}]] + $margin) / $dbu}]
save_image -area [list $x_min $y_min $x_max $y_max] -width $::env(LAYOUT_IMAGE_WIDTH) $::env(LAYOUT_IMAGE_PNG)
