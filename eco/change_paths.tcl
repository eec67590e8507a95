# Slack of the paths into and out of each spare cell that the change takes, on the sign-off extraction, for one mode
# and corner a session: the worst setup and hold path through each taken cell's output, and into each taken flop's
# data and scan inputs. Environment: PATHS_DEF, PATHS_SPEF, PATHS_SDC, PATHS_CORNER (slow, typ or fast), PATHS_MODE.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(PATHS_CORNER)
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_suffix.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Taken spare cells: a group's cells whose output drives a loaded net, ties and the spare clock gates aside
set taken {}
foreach inst [get_cells {g_spare*}] {
    if {[string match {sg13g2_tie*} [get_property [get_lib_cells -of_objects $inst] name]]
        || [string match {sg13g2_slgcp*} [get_property [get_lib_cells -of_objects $inst] name]]} continue
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend taken [get_full_name $inst]
        }
    }
}
puts "paths: $::env(PATHS_MODE) mode, $corner corner, [llength $taken] taken spare cells"
foreach name [lsort -unique $taken] {
    set through [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set ends [list [list "through output" -through $through]]
    if {[string match *u_flop_* $name]} {
        lappend ends [list "into D" -to [get_pins $name/D]] [list "into SCD" -to [get_pins $name/SCD]]
    }
    foreach end $ends {
        lassign $end what option object
        foreach kind {max min} {
            set path [lindex [find_timing_paths $option $object -path_delay $kind] 0]
            if {$path eq ""} {
                puts [format "%-32s %-15s %s  untimed" $name $what [expr {$kind eq "max" ? "setup" : "hold "}]]
                continue
            }
            puts [format "%-32s %-15s %s %7.3f  %s -> %s" $name $what [expr {$kind eq "max" ? "setup" : "hold "}] \
                      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                      [get_full_name [get_property $path endpoint]]]
        }
    }
}
