set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram_master}_slow_1p08V_125C.lib
read_db $::env(NEGATIVE_DB)

set block [ord::get_db_block]
set macro [$block findInst $::env(NEGATIVE_SRAM)]
if {$macro eq "NULL"} {
    error "no instance $::env(NEGATIVE_SRAM)"
}
set clock_pin [$macro findITerm A_CLK]

# open: the SRAM clock pin is taken off its net; late: a chain of delay cells is put ahead of it
switch $::env(NEGATIVE_FAULT) {
    open {
        $clock_pin disconnect
    }
    late {
        set pin [get_pins [string map {[ \\[ ] \\]} [$macro getName]]/A_CLK]
        set location [lmap value [$macro getOrigin] {expr {$value / double([$block getDbUnitsPerMicron])}}]
        for {set i 0} {$i < 4} {incr i} {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
                -buffer_name negative_delay -net_name negative_clock
        }
    }
    default {
        error "unknown fault $::env(NEGATIVE_FAULT)"
    }
}
write_db $::env(NEGATIVE_OUTPUT)
