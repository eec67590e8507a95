# First global placement, which gives the flip-flops' locations for scan stitching

set stage_input 2_3_pdn
source flow/setup.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Each template SRAM's capture registers go in a band beside its pin edge, a byte at a time under the byte's read
# data pins. The read path has about 1.2 ns to spare, and the DOUT pins allow only 64 fF. A capture flop placed
# behind a spectrum SRAM made a wire that broke that limit (R7), and with one band along the whole SRAM the flops
# drifted up to 370 um east of their pins towards the MAC array, where repair buffers could not keep the load down.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set band [expr {round($capture_band * $dbu)}]
set reach [expr {round($capture_reach * $dbu)}]

# Capture registers by SRAM and byte
set captures [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_template_store\.g_capture\[(\d)\]\.capture_q\[(\d+)\]} $name -> sram bit]} {
        dict lappend captures "$sram [expr {$bit / 8}]" $inst
    }
}

foreach macro [$block getInsts] {
    if {![string match $template_sram_pattern [$macro getName]]} continue
    set unit [lindex [split [$macro getName] .] 1]
    set sram [string index $unit end]
    set box [$macro getBBox]
    if {[$macro getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $halo}]
        set y0 [expr {$y1 - $band}]
    } else {
        set y0 [expr {[$box yMax] + $halo}]
        set y1 [expr {$y0 + $band}]
    }
    for {set byte 0} {$byte < 8} {incr byte} {
        set x0 [$box xMax]
        set x1 [$box xMin]
        for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
            set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
            set x0 [expr {min($x0, [$pin xMin] - $reach)}]
            set x1 [expr {max($x1, [$pin xMax] + $reach)}]
        }
        set region [odb::dbRegion_create $block "capture_${unit}_$byte"]
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region "capture_${unit}_$byte"]
        set members [dict get $captures "$sram $byte"]
        foreach inst $members { $group addInst $inst }
        puts [format "capture band of %s byte %d: %d registers, %s, x %.2f to %.2f um, y %.2f to %.2f um" $unit $byte \
            [llength $members] [$macro getOrient] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
            [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    }
}

global_placement -density $placement_density -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
