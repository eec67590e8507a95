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
    set name [body [$inst getName]]
    if {[regexp {^u_template_store\.g_capture\[(\d)\]\.capture_q\[(\d+)\]} $name -> sram bit]} {
        dict lappend captures "$sram [expr {$bit / 8}]" $inst
    }
}

foreach macro [$block getInsts] {
    if {![string match $template_sram_pattern [$macro getName]]} continue
    set unit [lindex [split [body [$macro getName]] .] 1]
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

# Each self-test collar in a band along its SRAM's pin edge: a template SRAM's outside its capture band, whose words
# it compares, and a spectrum SRAM's beside the pins. Left free, the collars of the south template SRAMs settled
# 250 um from their capture words, at the lower spectrum SRAM's east corner, where their compare inputs overflowed
# global routing (first layout of release 1.7). Each SRAM's observe points (flow/observe_points.tcl) join its band.
set collar_cells [dict create]
foreach inst [$block getInsts] {
    set name [body [$inst getName]]
    if {[regexp {^u_template_store\.g_collar\[(\d)\]\.u_collar\.} $name -> sram]} {
        dict lappend collar_cells "u_sram$sram" $inst
    } elseif {[regexp {^g_spectrum_collar\[(\d)\]\.u_collar\.} $name -> sram]} {
        dict lappend collar_cells "u_spectrum_$sram" $inst
    } elseif {[regexp {^u_template_store\.u_sram(\d)\.observe_} $name -> sram]} {
        dict lappend collar_cells "u_sram$sram" $inst
    } elseif {[regexp {^u_spectrum_(\d)\.observe_} $name -> sram]} {
        dict lappend collar_cells "u_spectrum_$sram" $inst
    }
}
set collar [expr {round($collar_band * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set unit [lindex [split [$macro getName] .] end-1]
    if {![dict exists $collar_cells $unit]} continue
    set box [$macro getBBox]
    set behind [expr {[string match $template_sram_pattern [$macro getName]] ? $band : 0}]
    if {[$macro getOrient] in {R0 MY}} {
        set y1 [expr {[$box yMin] - $halo - $behind}]
        set y0 [expr {$y1 - $collar}]
    } else {
        set y0 [expr {[$box yMax] + $halo + $behind}]
        set y1 [expr {$y0 + $collar}]
    }
    set region [odb::dbRegion_create $block "collar_$unit"]
    odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
    set group [odb::dbGroup_create $region "collar_$unit"]
    set members [dict get $collar_cells $unit]
    foreach inst $members { $group addInst $inst }
    puts [format "collar band of %s: %d cells, x %.2f to %.2f um, y %.2f to %.2f um" $unit [llength $members] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}]]
}

# Lanes on a 4 x 4 grid east of the spectrum SRAMs, each tap group in one quadrant, and each lane with its window
# and preload registers, its first-tap flag and, in an odd lane, its pair's tap copy. Consecutive lanes sit side by
# side, so the window shifts between neighbours, and lane 15, which takes the stream pixels, sits on the west edge
# beside the spectrum SRAMs. Left free, the lanes of a group spread over 600 um each, and the window's registers
# bunched 750 um from some of their lanes (R12). The fences hold for the first placement and the timing-driven one,
# and are taken away before repair (flow/place.tcl).
set spectrum_east 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_256x32* [[$inst getMaster] getName]]} {
        set spectrum_east [expr {max($spectrum_east, [[$inst getBBox] xMax])}]
    }
}
set core [$block getCoreArea]
set lane_cells [dict create]
foreach inst [$block getInsts] {
    set name [body [$inst getName]]
    if {[regexp {^u_mac_array\.g_lane\[(\d+)\]\.} $name -> lane] || [regexp {^u_window\.(?:window|preload)_q\[(\d+)\]} $name -> lane]
            || [regexp {^u_mac_array\.product_first_q\[(\d+)\]} $name -> lane]} {
        dict lappend lane_cells $lane $inst
    }
    if {[regexp {^u_tap_broadcast\.tap_q\[(\d+)\]} $name -> bit]} {
        dict lappend lane_cells [expr {2 * ($bit / 12) + 1}] $inst
    }
}
set lane_area 0.0
dict for {lane members} $lane_cells {
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set lane_area [expr {max($lane_area, $area)}]
}
set side [expr {round(sqrt($lane_area / $lane_density))}]
set grid_x0 [expr {$spectrum_east + $halo + round($lane_grid_gap * $dbu)}]
if {[info exists lane_grid_centre_y]} {
    set grid_y0 [expr {round($lane_grid_centre_y * $dbu) - 2 * $side}]
} else {
    set grid_y0 [expr {([$core yMin] + [$core yMax]) / 2 - 2 * $side}]
}
set lane_slots {
    15 {0 2}  14 {0 3}  13 {1 3}  12 {1 2}
    11 {2 2}  10 {2 3}   9 {3 3}   8 {3 2}
     7 {3 1}   6 {3 0}   5 {2 0}   4 {2 1}
     3 {1 1}   2 {1 0}   1 {0 0}   0 {0 1}
}
dict for {lane members} $lane_cells {
    lassign [dict get $lane_slots $lane] column row
    set x0 [expr {$grid_x0 + $column * $side}]
    set y0 [expr {$grid_y0 + $row * $side}]
    set region [odb::dbRegion_create $block "lane_$lane"]
    odb::dbBox_create $region $x0 $y0 [expr {$x0 + $side}] [expr {$y0 + $side}]
    set group [odb::dbGroup_create $region "lane_$lane"]
    foreach inst $members { $group addInst $inst }
    puts [format "lane %2d: %d cells in x %.2f to %.2f um, y %.2f to %.2f um" $lane [llength $members] \
        [expr {$x0 / double($dbu)}] [expr {($x0 + $side) / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {($y0 + $side) / double($dbu)}]]
}

# The peak stage's group multiplexer takes each of its four words from one lane of every quadrant, 544 wires in all.
# Left free, its gates gathered beside the comparators at the middle of the grid's east edge, and global routing
# overflowed where the sums met there (R18, R23). Each first gate reads two lanes of one row of the grid, so it is
# held in a strip along the grid's east edge at that row's height, and each sum runs east at its lane's own height
# with the comparators beside the strip. In a gap between the grid's middle columns the multiplexer cleared the
# overflow too, but 400 um from the comparators it cost about 500 cells of repair (R23).
set mux_width [expr {round($group_mux_width * $dbu)}]
set strip_x0 [expr {$grid_x0 + 4 * $side}]
set row_gates [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_mac_array\.g_lane\[(\d+)\]\.u_lane\.sum_q} [body [$inst getName]] -> lane]} continue
    set row [lindex [dict get $lane_slots $lane] 1]
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match u_peak.* [body [$load getName]]]} continue
        dict lappend row_gates [$load getName] $row
    }
}
set row_members [dict create]
dict for {name rows} $row_gates {
    set rows [lsort -unique $rows]
    if {[llength $rows] == 1} { dict lappend row_members [lindex $rows 0] [$block findInst $name] }
}
foreach row [lsort [dict keys $row_members]] {
    set y0 [expr {$grid_y0 + $row * $side}]
    set region [odb::dbRegion_create $block group_mux_$row]
    odb::dbBox_create $region $strip_x0 $y0 [expr {$strip_x0 + $mux_width}] [expr {$y0 + $side}]
    set group [odb::dbGroup_create $region group_mux_$row]
    foreach inst [dict get $row_members $row] { $group addInst $inst }
    puts [format "group multiplexer, row %d: %d gates in x %.2f to %.2f um, y %.2f to %.2f um" $row \
        [llength [dict get $row_members $row]] [expr {$strip_x0 / double($dbu)}] \
        [expr {($strip_x0 + $mux_width) / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {($y0 + $side) / double($dbu)}]]
}

global_placement -density $placement_density -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
