# supplies of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails on Metal1 fed straight from the TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 100.8 -spacing 46.4 -offset 24.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the macro's Metal4 supply pins; one VDD strap crosses the short VDD! pins next
# to the signal pins in either orientation (offset 10 and 154 um from the bottom edge), and about 85% of the
# Metal5 tracks over the macro stay free for signals
define_pdn_grid -name sram -macro -cells $sram_master -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 36.0 -spacing 15.8 -offset 10.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
