set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_db $::env(NEGATIVE_DB)

# the faulty SRAM is the first of the layout by name
set block [ord::get_db_block]
set macros [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $sram_master ? [$inst getName] : [continue]}
}]]
if {[llength $macros] == 0} {
    error "no instance of $sram_master"
}
set macro [$block findInst [lindex $macros 0]]
set clock_pin [$macro findITerm A_CLK]
set pin [get_pins [string map {[ \\[ ] \\]} [$macro getName]]/A_CLK]

# open: the SRAM clock pin is taken off its net; late: a chain of delay cells is put ahead of it; close: the pin
# moves to the clock net whose driver's arrival lies nearest 0.05 ns before the earliest read register, so the
# SRAM clock comes early, but by less than the 0.10 ns bound; spread and command: the first register of clk or of
# cmd_clk by name is put behind two delay cells, far behind every other register; slew: the trunk split buffer
# with the longest leg becomes the smallest buffer
proc delay_first_register {clock} {
    read_sdc $::env(NEGATIVE_SDC)
    set registers [lsort [lmap register [all_registers -clock $clock -clock_pins] {
        expr {[get_property [get_property $register instance] is_memory] ? [continue] : [get_full_name $register]}
    }]]
    if {[llength $registers] == 0} {
        error "no register on $clock"
    }
    set register [get_pins [lindex $registers 0]]
    set inst [$::block findInst [get_full_name [get_property $register instance]]]
    set location [lmap value [$inst getOrigin] {expr {$value / double([$::block getDbUnitsPerMicron])}}]
    for {set i 0} {$i < 2} {incr i} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $register -location $location \
            -buffer_name negative_delay -net_name negative_clock
    }
    set handle [open $::env(NEGATIVE_OUTPUT).register w]
    puts $handle [get_full_name $register]
    close $handle
    puts "negative: [get_full_name $register] behind two delay cells"
}

switch $::env(NEGATIVE_FAULT) {
    open {
        $clock_pin disconnect
    }
    late {
        set location [lmap value [$macro getOrigin] {expr {$value / double([$block getDbUnitsPerMicron])}}]
        for {set i 0} {$i < 4} {incr i} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
                -buffer_name negative_delay -net_name negative_clock
        }
    }
    close {
        read_sdc $::env(NEGATIVE_SDC)
        set_propagated_clock [all_clocks]
        unset_timing_derate
        read_spef $::env(NEGATIVE_SPEF)
        set earliest ""
        foreach output [get_pins -of_objects [get_cells [get_full_name [get_property $pin instance]]] \
                -filter "direction == output"] {
            if {![string match A_DOUT* [get_name $output]]} {
                continue
            }
            foreach endpoint [get_fanout -from $output -endpoints_only] {
                set clock [get_pins -quiet -of_objects [get_property $endpoint instance] -filter "is_register_clock"]
                if {[llength $clock] == 1 && [get_full_name [get_property $endpoint instance]] ne [$macro getName]} {
                    set value [get_property $clock arrival_max_rise]
                    if {$earliest eq "" || $value < $earliest} {
                        set earliest $value
                    }
                }
            }
        }
        set best ""
        foreach net [$block getNets] {
            set driver [$net getFirstOutput]
            if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
                continue
            }
            set output [get_pins [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
            set value [get_property $output arrival_max_rise]
            if {![string is double -strict $value]} {
                continue
            }
            set miss [expr {abs($earliest - 0.05 - $value)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $net $value]
            }
        }
        lassign $best miss net value
        if {$best eq "" || $earliest - $value <= 0.01 || $earliest - $value >= 0.09} {
            error "no clock net arrives between 0.01 and 0.09 ns before the earliest read register of [$macro getName]"
        }
        $clock_pin disconnect
        $clock_pin connect $net
        puts [format "negative: %s/A_CLK moved to %s, %.3f ns against %.3f ns at its earliest read register" \
            [$macro getName] [$net getName] $value $earliest]
    }
    spread {
        delay_first_register clk
    }
    command {
        delay_first_register cmd_clk
    }
    slew {
        set longest ""
        foreach inst [$block getInsts] {
            if {![string match clkbuf_split_* [$inst getName]]} {
                continue
            }
            set wire [[[$inst findITerm X] getNet] getWire]
            set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
            if {$longest eq "" || $length > [lindex $longest 0]} {
                set longest [list $length $inst]
            }
        }
        if {$longest eq ""} {
            error "no trunk split buffer (clkbuf_split_*)"
        }
        set inst [lindex $longest 1]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
        puts [format "negative: %s, driving %.0f um of trunk, made a sg13g2_buf_1" [$inst getName] \
            [expr {[lindex $longest 0] / double([$block getDbUnitsPerMicron])}]]
    }
    default {
        error "unknown fault $::env(NEGATIVE_FAULT)"
    }
}
if {$::env(NEGATIVE_FAULT) in {open late close}} {
    set handle [open $::env(NEGATIVE_OUTPUT).sram w]
    puts $handle [get_full_name [get_property $pin instance]]
    close $handle
}
write_db $::env(NEGATIVE_OUTPUT)
