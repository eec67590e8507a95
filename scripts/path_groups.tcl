# Worst setup paths of the closing report's groups at the slow corner, on the extracted layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(PATHS_DEF)
set spef_file $::env(PATHS_SPEF)
set report_file $::env(PATHS_REPORT)

foreach input [list $def_file $spef_file $::env(PATHS_SDC)] {
    if {![file exists $input]} {
        puts "FAIL path groups: $input is missing"
        exit 1
    }
}

# Slow corner views, the layout and its parasitics
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(DESIGN_MACROS) { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $def_file
set clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

# Groups
set template_srams [get_cells $::env(DESIGN_PREFIX)u_template_store.u_sram*.u_macro]
set spectrum_srams [get_cells u_spectrum_*.u_macro]
set groups [list \
    "product register" [list -to [get_pins $::env(DESIGN_PREFIX)u_mac_array.g_lane*.u_lane.product_q*/D]] \
    "accumulator" [list -to [get_pins $::env(DESIGN_PREFIX)u_mac_array.g_lane*.u_lane.accumulator*/D]] \
    "template SRAM read" [list -from $template_srams] \
    "template SRAM inputs" [list -to $template_srams] \
    "spectrum SRAM read" [list -from $spectrum_srams] \
    "spectrum SRAM inputs" [list -to $spectrum_srams] \
    "input ports" [list -from [all_inputs]] \
    "output ports" [list -to [all_outputs]] \
    "all" {}]

set out [open $report_file w]
puts $out "Worst setup paths by group, slow corner 1.08 V 125 C, layout [file tail $def_file], parasitics [file tail $spef_file]"
puts $out ""
set failures 0
set summary {}
foreach {name arguments} $groups {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "no path: $name"
        incr failures
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    lappend summary [format "%-22s %8.3f  %s -> %s" $name $slack $start $end]
    puts $out "== $name"
    close $out
    report_checks {*}$arguments -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $report_file.part
    set out [open $report_file a]
    set part [open $report_file.part]
    puts $out [read $part]
    close $part
    file delete $report_file.part
}
puts $out "Summary"
foreach line $summary { puts $out $line }
close $out
foreach line $summary { puts $line }
if {$failures} {
    puts "FAIL path groups: $failures groups without a path"
    exit 1
}
puts "PASS path groups: [llength $summary] groups reported in [file tail $report_file]"
