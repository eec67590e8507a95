# Bad case for the floorplan check: a placed layout with a template SRAM turned by 90 degrees, the lower spectrum
# SRAM facing south and chain 3 cut at its first flip-flop. The check must fail on each.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set templates [lsort [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set turned [$block findInst [lindex $templates 0]]
$turned setPlacementStatus PLACED
$turned setOrient R90

set spectra [lsort [lmap inst [$block getInsts] {
    expr {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set flipped [$block findInst [lindex $spectra 1]]
$flipped setPlacementStatus PLACED
$flipped setOrient R0

foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

write_def $::env(BAD_DEF)
