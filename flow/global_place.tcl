# First global placement, which gives the flip-flops' locations for scan stitching

set stage_input 2_3_pdn
source flow/setup.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Each template SRAM's capture registers go in a band beside its pin edge. The read path has about 1.2 ns to spare,
# and the DOUT pins allow only 64 fF, so a capture flop placed behind a spectrum SRAM made a wire that broke it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set band [expr {round($capture_band * $dbu)}]
foreach macro [$block getInsts] {
    if {![string match $template_sram_pattern [$macro getName]]} continue
    set unit [lindex [split [$macro getName] .] 1]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $band}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $band}]
    }
    set region [odb::dbRegion_create $block "capture_$unit"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "capture_$unit"]
    set prefix "u_template_store.g_capture\[[string index $unit end]\].capture_q"
    set members 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            $group addInst $inst
            incr members
        }
    }
    puts "capture band of $unit: $members registers, [$macro getOrient], y [expr {$y0 / double($dbu)}] to [expr {$y1 / double($dbu)}]"
}

global_placement -density $placement_density -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
