# The change's final database from the spliced DEF: wiring and antenna checks, the final DEF, database, netlist and
# constraints, and timing on the extracted wiring with the paths into and out of each spare cell that the change
# takes.

set stage_input netlist
set ::clock_tree_built 1
source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

set liberty [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
define_corners slow fast
foreach file $liberty { read_liberty -corner slow $file }
foreach file $fast { read_liberty -corner fast $file }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $build/6_3_patched.def

# Wiring: opens and dead ends by metal alone, the router's rule check, antennas
set faults [check_wiring]
puts "eco final: check_wiring finds $faults faults"
drt::check_drc -output_file $build/6_3_drc.rpt
check_antennas -report_file $build/6_3_antennas.rpt

set final $build/final
file mkdir $final
write_db $final/charlock_cpe.odb
write_def $final/charlock_cpe.def
write_verilog -remove_cells $filler_cells $final/charlock_cpe.v

# Timing on the extracted wiring, both modes
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
write_sdc $final/charlock_cpe.sdc
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
extract_parasitics -for_timing
set report [open $build/6_3_timing.txt w]
proc report_line {text} { puts $text; puts $::report $text }
set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -corner fast] 0] slack]
report_line [format "worst setup slack (slow) %.3f ns, worst hold slack (fast) %.3f ns, on the flow's extraction" \
                 $setup $hold]
foreach group {10 2 7 4} {
    foreach inst [get_cells "g_spare\\\[$group\\\].u_group.*"] {
        set name [get_full_name $inst]
        if {![string match *u_flop_0 $name] && ![string match *u_nand2* $name] && ![string match *u_nor2* $name]
            && ![string match *u_aoi21* $name] && ![string match *u_oai21* $name] && ![string match *u_inv_0 $name]
            && ![string match *u_mux2* $name] && ![string match *u_buf_0 $name] && ![string match *u_delay_0 $name]} continue
        set out [get_pins -quiet -of_objects $inst -filter "direction == output"]
        if {$out eq "" || [get_nets -quiet -of_objects $out] eq ""} continue
        foreach {kind corner} {max slow min fast} {
            set path [lindex [find_timing_paths -through $out -path_delay $kind -corner $corner] 0]
            if {$path eq ""} continue
            report_line [format "%-36s %s %5s  slack %7.3f  %s -> %s" $name $kind $corner [get_property $path slack] \
                             [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $report
report_checks -through [get_pins {g_spare\[2\].u_group.u_aoi21_0/Y}] -corner slow -path_delay max -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
