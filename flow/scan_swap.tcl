# Scan: every flip-flop becomes its mux-D twin, with SCE on scan_en and SCD held on its own Q until stitching

set stage_input 2_1_floorplan
source flow/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable [$block findNet scan_en]

# The instance is rebuilt under its own name, since the twin has two more pins and cannot simply be swapped in.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    foreach {pin net} $connections { [$twin findITerm $pin] connect $net }

    set q [$twin findITerm Q]
    if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "${name}_q"] }
    [$twin findITerm SCD] connect [$q getNet]
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flip-flops swapped"

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_df* $master] || [string match sg13g2_dlh* $master] || [string match sg13g2_dll* $master]} {
        error "[$inst getName] ($master) has no scan twin"
    }
}

source flow/observe_points.tcl

write_db $build/2_2_scan.odb
write_def $build/2_2_scan.def
