# mux-D scan: every flop becomes its scan twin with the scan enable on SCE; the chains are stitched by location
# after the first global placement. This runs before the power grid, since the swap fails on IHP after it.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# the twin has more pins, so the flop is made anew under its old name with the old connections
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan: $swapped flops swapped"
