# Floorplan: the fixed outline, macros, pins and keep-outs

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
    if {[string match RM_IHPSG13_1P_512x64* $master]} { lappend templates [$inst getName] }
    if {[string match RM_IHPSG13_2P_256x32* $master]} { lappend spectra [$inst getName] }
}
set templates [lsort -dictionary $templates]
set spectra [lsort -dictionary $spectra]
if {[llength $templates] != 4 || [llength $spectra] != 2} {
    error "expected four template and two spectrum SRAMs, found [llength $templates] and [llength $spectra]"
}

# Template SRAMs, two on each long edge, pushed east. Banks 0 and 1 take the north row and banks 2 and 3 the south,
# each row in bank order from west to east.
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
set south_y $core_y0
foreach name $templates x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {R0 R0 MX MX} {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Spectrum SRAMs at the west end of the middle band, each clear of the template row behind it. A channel is left
# between them and the west edge, since the nets from the south-west pin corner to the input stage pass there; flush
# with the core's edge, the lower SRAM left 13 um for them, where global routing overflowed by six tracks a gcell
# (run R17). The channel's rows reach the first VDD strap, since rows with none would get a strap of their own,
# which the abstract of releases 1.0 and 1.1 does not have.
set spectrum_master [[$block findInst [lindex $spectra 0]] getMaster]
set spectrum_width [expr {[$spectrum_master getWidth] / double($dbu)}]
set spectrum_height [expr {[$spectrum_master getHeight] / double($dbu)}]
set upper_y [expr {floor(($north_y - $spectrum_clearance - $spectrum_height) / 0.42) * 0.42}]
set lower_y [expr {ceil(($south_y + $template_height + $spectrum_clearance) / 0.42) * 0.42}]
# The spectrum SRAMs' inner edges, which face the logic between them, lie on the global router's grid: an edge that
# covers part of a row of gcells takes that part of its capacity, and the words and register-file nets that pass
# along the lower SRAM's top edge overflowed that row at its east corner (R30). The lower SRAM's top edge moves down
# to the first 0.42 um step at or above a gcell line, the upper SRAM's bottom edge to the last step at or below one.
set lower_top [expr {floor(($lower_y + $spectrum_height) / $route_gcell) * $route_gcell}]
set lower_y [expr {ceil(($lower_top - $spectrum_height) / 0.42) * 0.42}]
set upper_bottom [expr {floor($upper_y / $route_gcell) * $route_gcell}]
set upper_y [expr {floor($upper_bottom / 0.42) * 0.42}]

set spectrum_x [expr {ceil(($core_x0 + $spectrum_west_channel) / $site_width) * $site_width}]

# The SRAMs' east edges end just short of a boundary of the global router's gcells. A gcell that an SRAM covers in
# part keeps only part of its tracks, and with the edge 3 um into one, the column of gcells beside the lower SRAM
# had half the vertical tracks of its neighbours and overflowed at its corner (R23).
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
foreach {y0 y1} [list $north_y $core_y1 $south_y [expr {$south_y + $template_height}]] {
    odb::dbBlockage_create $block $gap_x0 [expr {round($y0 * $dbu)}] $gap_x1 [expr {round($y1 * $dbu)}]
}

# The channels behind the spectrum SRAMs carry the west template SRAMs' pins and the way out of the pin corner,
# so placement may fill them only partly. The legal placer takes such a blockage as a full one, which leaves the
# channels to routing. The band along the template SRAMs' pin edge stays open for their capture registers.
set spectrum_east [expr {$spectrum_x + $spectrum_width}]

# The west template SRAMs' capture words rise past the spectrum SRAMs' east ends to the tap and read-back
# multiplexers, beside a supply strap's via stacks, so the gap between those ends and the lane grid is kept for
# routing in the same way.
foreach y0 [list $upper_y $lower_y] {
    set gap [odb::dbBlockage_create $block [expr {round($spectrum_east * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round(($spectrum_east + $lane_grid_gap) * $dbu)}] [expr {round(($y0 + $spectrum_height) * $dbu)}]]
    $gap setMaxDensity $channel_density
}

# The register file sits above the lower spectrum SRAM's east end, where its write data and read multiplexer nets turn
# past the SRAM's corner towards the template store. With the self-test registers the gcells over that corner
# overflowed by 11 to 12 tracks (R34 trials 2 and 3). Cells kept sparse over the corner and above it left 2 tracks
# in the two rows of gcells just below the SRAM's top edge, east of it (trial 4), so the box reaches two gcells past
# the edge and keeps the cells sparser. The upper SRAM's inner corner, the mirror of it, overflowed by a track once
# the spare groups moved (R36), so it has the same box.
foreach {edge sign} [list $lower_top 1 $upper_bottom -1] {
    set y0 [expr {$edge - $sign * 2 * $route_gcell}]
    set y1 [expr {$edge + $sign * $corner_relief}]
    set corner [odb::dbBlockage_create $block [expr {round(($spectrum_east - $corner_relief) * $dbu)}] \
        [expr {round(min($y0, $y1) * $dbu)}] [expr {round(($spectrum_east + $lane_grid_gap) * $dbu)}] \
        [expr {round(max($y0, $y1) * $dbu)}]]
    $corner setMaxDensity $corner_density
}

# Releases 1.2 to 1.4 also kept the cells sparse in a band past each spectrum SRAM's inner corner (R19, R23). In the
# layout trials of R30 global routing left 0 to 3 tracks over the capacity with that band and without it alike, while
# the layouts with it had the pixel window's gated branch late in the clock tree and the template SRAMs' capture at
# +0.42 ns of setup (trials 29 and 33), and those without it met both (trials 28, 31, 32). The band is gone.

foreach {y0 y1} [list [expr {$upper_y + $spectrum_height + $macro_halo}] [expr {$north_y - $macro_halo - $capture_band}] \
                      [expr {$south_y + $template_height + $macro_halo + $capture_band}] [expr {$lower_y - $macro_halo}]] {
    set channel [odb::dbBlockage_create $block [expr {round($core_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($spectrum_east * $dbu)}] [expr {round($y1 * $dbu)}]]
    $channel setMaxDensity $channel_density
}

# Pins as released in 1.0, which a later release keeps so that the chip's wiring to the macro stands: spectrum input
# west between the spectrum SRAMs, results east, the rest in the south-west corner. The plan was placed by the pin
# placer within those spans at release 1.0 and is written out by scripts/pin_plan.py.
source flow/pin_plan.tcl
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] is not in the pin plan" }
}

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
