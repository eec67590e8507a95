# Synthesis of a Charlock-CPE macro; the arguments are the output folder, the SDC and the RTL files. DESIGN_TOP,
# DESIGN_PREFIX (the path of charlock_cpe's body), DESIGN_DEFINES and DESIGN_MACROS choose the macro.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)
set top $::env(DESIGN_TOP)
# The body's path in the kept hierarchy, whose levels a slash joins
set prefix [string map {. /} $::env(DESIGN_PREFIX)]

# Libraries, slow corner, macros last; the cells' views are the platform's, as sign-off reads them
read_liberty -dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(DESIGN_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Registers as written, so that sign-off pairs them by name with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across
set_flatten_separator .

# Design and constraints
foreach define $::env(DESIGN_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $top $rtl_files
link_design $top

# Spare cells and the version ties drive nothing or a constant, and stay as instantiated
set_dont_touch [get_cells [list ${prefix}g_spare\[*\].u_group ${prefix}u_regs/u_version]]
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

synthesize -effort medium -stages $out_dir/stages
write_netlist -flat -paths $out_dir/synth.v
report_cell_usage
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end

# Cells by unit, from the first level of the flattened names
set unit_cells [dict create]
set unit_area [dict create]
foreach cell [get_cells *] {
    set path [split [string range [get_full_name $cell] [string length $prefix] end] ./]
    set unit [expr {[llength $path] > 1 ? [regsub {\[[0-9]+\]$} [lindex $path 0] {}] : "(top)"}]
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set report [open $out_dir/synth_cells_by_unit.txt w]
puts $report [format "%-28s %8s %12s" unit cells area_um2]
set total 0
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "%-28s %8d %12.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
    incr total [dict get $unit_cells $unit]
}
puts $report [format "%-28s %8d" total $total]
close $report
