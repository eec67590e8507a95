# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps with the block's supply pins

set stage_input 2_2_scan
source flow/setup.tcl

# Supply connections, the SRAMs' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The rails join the TopMetal1 straps directly, which leaves Metal5 to signals outside the SRAMs.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch -offset [expr {$strap_tm1_pitch / 4}]
# The via stacks from the rails up to the TopMetal1 straps are kept to strap_via_columns cuts across: at the straps'
# full 4 um they took about eight of the vertical Metal2 and Metal4 tracks under each strap at every rail, and global
# routing overflowed beside a strap's via column (R24; R30 trial 11, with a capacity of 7 against 18 to 21 around).
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns $strap_via_columns

# SRAM grid: the macros' supply pins run upright on Metal4, so denser Metal5 straps cross each of them. Its halo
# stays inside the rows' keep-out, or the outermost rails lose their vias.
set sram_grid_halo [expr {$macro_halo - 2}]
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_m5_width -pitch $macro_strap_m5_pitch -offset [expr {$macro_strap_m5_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $build/2_3_pdn.odb
write_def $build/2_3_pdn.def
