# Placement of the stitched netlist: timing-driven global placement, repair, legal placement

set stage_input 3_2_scan_stitch
source flow/setup.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Port buffers. The test controls are held by case analysis, which buffer_ports leaves out.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# Registered outputs. The spectrum interface allows no logic after the s_axis_tready flop, and the other functional
# outputs come straight from their flops too, so the nets from each such flop through its port buffer to the pin are
# kept out of repair and placement. Nothing is inserted there, though the flop and the port buffer may be resized.
# A scan chain ends on a functional flop whose own loads may need buffers, so the scan outputs keep only the net
# from the port buffer to the pin.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set port_buffer [[[$port getNet] getFirstOutput] getInst]
    set flop_net [[$port_buffer findITerm A] getNet]
    set kept [list [[$port getNet] getName]]
    if {![string match scan_out* [$port getName]] && [[[[$flop_net getFirstOutput] getInst] getMaster] isSequential]} {
        lappend kept [$flop_net getName]
    }
    set_dont_touch [get_nets $kept]
}

# Timing-driven placement, within the lanes' fences. Its own buffering is left out: it buffers at an overflow of 0.3
# and 0.18, while the cells are still spreading, and repair after it has the final places and the lanes' room.
# The peak stage takes the lane sums from all sixteen lanes and packs its scan multiplexers tight, and global routing
# overflowed among them (R24, and R30 trials 8 to 15); its cells keep peak_padding sites of room on each side, which
# cleared that spot from trial 18 on.
set_placement_padding -instances [get_cells -hierarchical ${design_prefix}u_peak.*] -left $peak_padding -right $peak_padding
global_placement -timing_driven -keep_resize_below_overflow 0 -density $placement_density -pad_left 1 -pad_right 1

# The fences of the lanes and of the capture bands have served. Buffers and legalization may now use the room inside
# them, which a fence keeps every cell but its own out of; a repair buffer left inside one fails the legality check.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Spare groups among the control logic (flow/setup.tcl)
place_spare_groups

# Version ties, side by side in one row beside the register file's read data registers of the version field,
# held there through later legal placement
set read_x 0
set read_y 0
for {set bit 8} {$bit < 16} {incr bit} {
    set flop [$block findInst "${design_prefix}u_regs.ack_rdata\\\[$bit\\\]\$_DFF_P_"]
    if {$flop eq "NULL"} { error "no read data register for ID bit $bit" }
    lassign [$flop getLocation] x y
    incr read_x $x
    incr read_y $y
}
set read_x [expr {$read_x / 8}]
set read_y [expr {$read_y / 8}]
set version_width 0
foreach bit {0 1 2 3 4 5 6 7} {
    foreach half {high low} {
        incr version_width [[[$block findInst "${design_prefix}u_regs.u_version.g_bit\\\[$bit\\\].u_$half"] getMaster] getWidth]
    }
}
set blockages [lmap blockage [$block getBlockages] { $blockage getBBox }]
set version_row NULL
set version_x 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + max(0, ($read_x - [$box xMin]) / $site) * $site}]
    if {$x + $version_width > [$box xMax]} continue
    set clear 1
    foreach blocked $blockages {
        if {$x < [$blocked xMax] && $x + $version_width > [$blocked xMin] &&
            [$box yMin] < [$blocked yMax] && [$box yMax] > [$blocked yMin]} { set clear 0 }
    }
    if {!$clear} continue
    set distance [expr {abs($x - $read_x) + abs([$box yMin] - $read_y)}]
    if {$version_row eq "NULL" || $distance < $best_distance} {
        set version_row $row
        set version_x $x
        set best_distance $distance
    }
}
set row_box [$version_row getBBox]
set x $version_x
for {set bit 0} {$bit < 8} {incr bit} {
    foreach half {high low} {
        set inst [$block findInst "${design_prefix}u_regs.u_version.g_bit\\\[$bit\\\].u_$half"]
        $inst setOrient [$version_row getOrient]
        $inst setLocation $x [$row_box yMin]
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}
puts [format "version ties: 16 cells from %.2f %.2f um" [expr {$version_x / double($dbu)}] [expr {[$row_box yMin] / double($dbu)}]]

# Spares and version ties stay as they are through repair, but for the spare flip-flops and gates, which the clock
# tree must be free to reach
set kept {}
foreach inst [$block getInsts] {
    set name [body [$inst getName]]
    if {![string match g_spare* $name] && ![string match u_regs.u_version.* $name]} continue
    if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_slgcp_1}} continue
    lappend kept $inst
}
foreach inst $kept {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
}

# Scan enable tree. The scan enable is held by case analysis in the functional constraints and shifts at 25 MHz,
# so its tree needs only the fanout limit and sharp enough edges. It is built here by place, level by level, each
# buffer driving at most $scan_enable_fanout pins of one region found by halving the pins' spread, and its nets are
# kept out of repair. Repair built it with 780 to 880 buffers in R12 and later runs, against 630 here.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set items [lsort -integer -index $axis $items]
    set first [expr {$size * int(ceil([llength $items] / double($size) / 2.0))}]
    return [concat [split_groups [lrange $items 0 [expr {$first - 1}]] $size] \
                   [split_groups [lrange $items $first end] $size]]
}

set scan_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_root [[$scan_port_buffer findITerm X] getNet]
set items {}
foreach iterm [$scan_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend items [list $x $y $iterm]
}
set level 0
set scan_buffers 0
while {[llength $items] > $scan_enable_fanout} {
    incr level
    set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers]) - 1}]]]
    set next {}
    foreach group [split_groups $items $scan_enable_fanout] {
        set name scan_en_tree_${level}_[llength $next]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item x y iterm
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_nets ${name}_out]
        lappend next [list $x $y [$buffer findITerm A]]
        incr scan_buffers
    }
    set items $next
}
if {$level > 0} {
    foreach item $items { [lindex $item 2] connect $scan_root }
}
puts "scan enable: $scan_buffers buffers in $level levels"

# Electrical repair
estimate_parasitics -placement
repair_design

# Shared tie cells. Electrical repair gives every tied pin a tie cell of its own, and buffers the constant of the
# flip-flops without a reset, all of whose reset pins are tied, as a tree: 1,336 tie cells in R12, nearly all on the
# SRAMs' tied mask, test and delay pins, and about 700 buffers behind the one tie of the reset pins. Here the tie
# cells and every buffer and inverter behind them go, the pins that they held are grouped along x, at most
# $tie_fanout (the library's fanout limit) within 2 x $tie_reach um in x and $tie_reach um in y, and each group gets
# one tie cell of its constant at its centre. The shared nets are kept out of later repair, which would split them.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($tie_reach * $dbu)}]

# Tied pins by constant, through buffers and inverters
set loads [dict create]
set removed {}
set pending {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match g_spare* [body [$inst getName]]] || [string match u_regs.u_version.* [body [$inst getName]]]} continue
    if {$master eq "sg13g2_tiehi"} { lappend pending [list $inst 1] }
    if {$master eq "sg13g2_tielo"} { lappend pending [list $inst 0] }
}
set tie_count [llength $pending]
while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item driver value
    set net [[$driver getFirstOutput] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $driver} continue
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend pending [list $inst $value]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [list $inst [expr {!$value}]]
        } else {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { set box [$inst getBBox]; set x [$box xCenter]; set y [$box yCenter] }
            dict lappend loads $value [list $x $y $iterm]
        }
    }
    foreach bterm [$net getBTerms] { error "tie net [$net getName] reaches port [$bterm getName]" }
    lappend removed $driver
}
foreach inst $removed {
    set net [[$inst getFirstOutput] getNet]
    foreach iterm [$net getITerms] { if {[$iterm getInst] ne $inst} { $iterm disconnect } }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
# Groups from the westmost pin on, then a tie cell at each group's centre
set count 0
dict for {value members} $loads {
    set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set port [expr {$value ? "L_HI" : "L_LO"}]
    set members [lsort -integer -index 0 $members]
    while {[llength $members] > 0} {
        lassign [lindex $members 0] x0 y0
        set cluster {}
        set rest {}
        foreach load $members {
            lassign $load x y
            if {[llength $cluster] < $tie_fanout && abs($x - $x0) <= 2 * $reach && abs($y - $y0) <= $reach} {
                lappend cluster $load
            } else {
                lappend rest $load
            }
        }
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            lassign $load x y
            incr sum_x $x
            incr sum_y $y
        }
        set tie [odb::dbInst_create $block $master "tie_shared_$count"]
        set net [odb::dbNet_create $block "tie_shared_${count}_out"]
        [$tie findITerm $port] connect $net
        foreach load $cluster { [lindex $load 2] connect $net }
        $tie setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
        $tie setPlacementStatus PLACED
        set_dont_touch [get_nets "tie_shared_${count}_out"]
        incr count
        set members $rest
    }
}
puts "tie cells: $tie_count, and [expr {[llength $removed] - $tie_count}] buffers and inverters behind them, replaced by $count shared ones"

# Observe points onto the nets that now drive their SRAM pins (flow/observe_points.tcl). Repair buffers the long
# input nets, and the XOR input of the observe point stayed on the net ahead of the buffers, which left the buffers
# between it and the pin unobserved: 165 buffers and 38 delay cells on the template SRAMs' data pins in the first
# layout with observe points (R40 trial 1). Each later repair moves them again (observe_retap in flow/setup.tcl).
observe_retap

# Each XOR at the mean x of its inputs, a pin's or a lower XOR's, in the first row beside its SRAM's halo on the pin
# edge. Placement saw the nets before repair, whose other loads are the other SRAMs, and pulled some leaves hundreds
# of microns along the band from their pins, so that their new pin nets crossed the corridor between the lower
# spectrum SRAM and the template SRAM below it, where global routing overflowed (R40 trial 2); and in the collar
# band, behind the capture band, each pin net ran 25 to 50 um to its XOR, which the later repairs buffered again
# (trial 4). Each flip-flop goes beside its tree's root. Legal placement then takes the nearest free sites.
set pin_x [dict create]
set pin_y [dict create]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo_dbu [expr {round($macro_halo * $dbu)}]
set observe_channel [open $build/observe_taps.txt r]
while {[gets $observe_channel line] >= 0} {
    lassign $line gate_name input macro_name macro_pin
    set macro [$block findInst $macro_name]
    set box [[$macro findITerm $macro_pin] getBBox]
    set macro_box [$macro getBBox]
    dict set pin_x "$gate_name $input" [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] > ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        dict set pin_y $gate_name [expr {[$macro_box yMax] + $halo_dbu}]
    } else {
        dict set pin_y $gate_name [expr {[$macro_box yMin] - $halo_dbu - $row_height}]
    }
}
close $observe_channel
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.observe_xor_(\d+)$} [$inst getName] -> unit index]} { lappend gates [list $inst $index $unit] }
}
set gate_x [dict create]
set unit_y [dict create]
foreach item [lsort -integer -index 1 $gates] {
    lassign $item inst index unit
    if {[dict exists $pin_y [$inst getName]]} { dict set unit_y $unit [dict get $pin_y [$inst getName]] }
}
foreach item [lsort -integer -index 1 $gates] {
    lassign $item inst index unit
    set sum 0
    foreach input {A B} {
        set key "[$inst getName] $input"
        if {[dict exists $pin_x $key]} {
            incr sum [dict get $pin_x $key]
        } else {
            incr sum [dict get $gate_x [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]]
        }
    }
    set x [expr {$sum / 2}]
    dict set gate_x $inst $x
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [dict get $unit_y $unit]
}
# Each observe flip-flop beside its tree's root
foreach inst [$block getInsts] {
    if {![regexp {^(.*)\.observe(_east)?_q$} [$inst getName] -> unit]} continue
    set root [[[$inst findITerm D] getNet] getFirstOutput]
    if {$root eq "NULL" || ![dict exists $gate_x [$root getInst]]} continue
    $inst setLocation [dict get $gate_x [$root getInst]] [dict get $unit_y $unit]
}
puts "observe points: [llength $gates] XOR gates placed at their inputs"

# Supplies of the new tie cells and scan enable buffers
global_connect
detailed_placement
check_placement -verbose

# Timing at the slow corner with the placement's wire estimate
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_3_place.odb
write_def $build/3_3_place.def
write_verilog $build/3_3_place.v
