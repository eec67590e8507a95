# Floorplan of charlock_cpe_tpl2: the fixed outline, macros, pins and keep-outs

set stage_input netlist
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measured area of cells and macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The fixed outline, with the core centred on the sites' grid
set site_width 0.48
set core_left [expr {floor(($die_width - $core_width) / 2 / $site_width) * $site_width}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_margin [expr {$core_left + $core_width}] [expr {$core_margin + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros by master, in the order of their instance names
set templates {}
set spectra {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match RM_IHPSG13_1P_1024x64* $master]} { lappend templates [$inst getName] }
    if {[string match RM_IHPSG13_2P_256x32* $master]} { lappend spectra [$inst getName] }
}
set templates [lsort -dictionary $templates]
set spectra [lsort -dictionary $spectra]
if {[llength $templates] != 2 || [llength $spectra] != 2} {
    error "expected two template and two spectrum SRAMs, found [llength $templates] and [llength $spectra]"
}

# Template SRAMs side by side along the north edge, pins facing south, pushed east. At 336 um tall, one on each long
# edge would leave a band of about 540 um between them, where the lane grid needs about 700; in one row they leave
# 870 um below them, as charlock_cpe's band, and the tap broadcast's words all come from the north. SRAM 0 lies west,
# above the spectrum SRAMs and the input stage, and SRAM 1 east, above the lane grid.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set template_master [[$block findInst [lindex $templates 0]] getMaster]
set template_width [expr {[$template_master getWidth] / double($dbu)}]
set template_height [expr {[$template_master getHeight] / double($dbu)}]
set east_x [expr {floor(($core_x1 - $template_width) / $site_width) * $site_width}]
set west_x [expr {floor(($east_x - $template_gap - $template_width) / $site_width) * $site_width}]
set north_y [expr {floor(($core_y1 - $template_height) / 0.42) * 0.42}]
foreach name $templates x [list $west_x $east_x] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($north_y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Spectrum SRAMs at the west end of the band, the upper one clear of the template row's pin edge and facing south,
# the lower one facing north above a channel along the south edge. That channel is the way from the south-west pin
# corner to the logic, as the channel above the south template row is in charlock_cpe. The input stage lies between
# them by the west pins, with a west channel as in charlock_cpe.
set spectrum_master [[$block findInst [lindex $spectra 0]] getMaster]
set spectrum_width [expr {[$spectrum_master getWidth] / double($dbu)}]
set spectrum_height [expr {[$spectrum_master getHeight] / double($dbu)}]
set upper_y [expr {floor(($north_y - $spectrum_clearance - $spectrum_height) / 0.42) * 0.42}]
set lower_y [expr {ceil(($core_y0 + $south_channel) / 0.42) * 0.42}]

# The inner edges on the global router's grid, as in charlock_cpe (R30)
set lower_top [expr {floor(($lower_y + $spectrum_height) / $route_gcell) * $route_gcell}]
set lower_y [expr {ceil(($lower_top - $spectrum_height) / 0.42) * 0.42}]
set upper_bottom [expr {floor($upper_y / $route_gcell) * $route_gcell}]
set upper_y [expr {floor($upper_bottom / 0.42) * 0.42}]

# The east edges just short of a gcell boundary (R23)
set spectrum_x [expr {ceil(($core_x0 + $spectrum_west_channel) / $site_width) * $site_width}]
set spectrum_edge [expr {ceil(($spectrum_x + $spectrum_width) / $route_gcell) * $route_gcell}]
set spectrum_x [expr {floor(($spectrum_edge - $spectrum_width) / $site_width) * $site_width}]
foreach name $spectra y [list $upper_y $lower_y] orient {R0 MX} {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($spectrum_x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts [format "macro %s %s at %.2f %.2f to %.2f %.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Keep-outs: rows cut around every macro, and none left in the gap between the template SRAMs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set gap_x0 [expr {round(($west_x + $template_width) * $dbu)}]
set gap_x1 [expr {round($east_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_x0 && [$box xMax] <= $gap_x1} { odb::dbRow_destroy $row }
}
odb::dbBlockage_create $block $gap_x0 [expr {round($north_y * $dbu)}] $gap_x1 [expr {round($core_y1 * $dbu)}]

# The channels beside the spectrum SRAMs are kept partly free for routing, as in charlock_cpe: the one above the
# upper SRAM carries the west template SRAM's pins, less the band along that pin edge for its capture registers, the
# one below the lower SRAM the way out of the pin corner, and the gaps past their east ends the template words and the
# window's pixels towards the lane grid.
set spectrum_east [expr {$spectrum_x + $spectrum_width}]
foreach y0 [list $upper_y $lower_y] {
    set gap [odb::dbBlockage_create $block [expr {round($spectrum_east * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($spectrum_east + $lane_grid_gap) * $dbu)}] [expr {round(($y0 + $spectrum_height) * $dbu)}]]
    $gap setMaxDensity $channel_density
}

# Each spectrum SRAM's inner corner kept sparse, where the register file's nets turn past it (R34, R36)
foreach {edge sign} [list $lower_top 1 $upper_bottom -1] {
    set y0 [expr {$edge - $sign * 2 * $route_gcell}]
    set y1 [expr {$edge + $sign * $corner_relief}]
    set corner [odb::dbBlockage_create $block [expr {round(($spectrum_east - $corner_relief) * $dbu)}] \
        [expr {round(min($y0, $y1) * $dbu)}] [expr {round(($spectrum_east + $lane_grid_gap) * $dbu)}] \
        [expr {round(max($y0, $y1) * $dbu)}]]
    $corner setMaxDensity $corner_density
}

foreach {y0 y1} [list [expr {$upper_y + $spectrum_height + $macro_halo}] [expr {$north_y - $macro_halo - $capture_band}] \
                      $core_y0 [expr {$lower_y - $macro_halo}]] {
    set channel [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($spectrum_east * $dbu)}] [expr {round($y1 * $dbu)}]]
    $channel setMaxDensity $channel_density
}

# Pins on charlock_cpe's edges in its order (scripts/pin_plan_tpl2.py)
source flow/tpl2/pin_plan.tcl
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] is not in the pin plan" }
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
