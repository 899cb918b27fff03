set lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_lef $lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(NEGATIVE_DEF)
set block [ord::get_db_block]

set spare [$block findInst $::env(NEGATIVE_SPARE)]
if {$spare eq "NULL"} {
    error "no spare $::env(NEGATIVE_SPARE) in $::env(NEGATIVE_DEF)"
}

# connected: the spare takes over the input of a gate of the logic; untied: one input of the spare is left open;
# removed: the SRAM groups are taken out, which leaves too few spares
switch $::env(NEGATIVE_FAULT) {
    connected {
        set load ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && ![string match spare_* [$inst getName]]} {
                set load [$inst findITerm A]
                break
            }
        }
        set net [odb::dbNet_create $block [$spare getName]_eco]
        $load disconnect
        $load connect $net
        [$spare findITerm Y] connect $net
    }
    untied {
        [$spare findITerm A] disconnect
    }
    removed {
        foreach inst [$block getInsts] {
            if {[string match spare_sram_* [$inst getName]]} {
                odb::dbInst_destroy $inst
            }
        }
    }
    default {
        error "no fault $::env(NEGATIVE_FAULT)"
    }
}
write_def $::env(NEGATIVE_OUTPUT)
