# Global routing on Metal2 to Metal5, antenna repair, and timing on the global routes

set stage_input 4_1_cts
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
tighten_result_ready

# Metal2 is kept light because the cells' pins crowd it, which also speeds detailed routing
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Nets are routed without weighting by slack: routes that timing pulled straight through the crowded corners left
# tracks over the capacity there (R30: 7 tracks with weighting, 3 without, on the same placement in trials 13 and 15),
# and the repair below works on the routes as they fall
global_route -congestion_report_file $build/5_1_congestion.rpt -congestion_iterations 50 -critical_nets_percentage 0 \
    -verbose

# Repair on the global routes' parasitics. Hold into the SRAMs reads worse here than on the placement.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
sram_hold_uncertainty
lane_setup_uncertainty
global_route -start_incremental
repair_timing -recover_power 100
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
observe_retap
detailed_placement
global_route -end_incremental -congestion_iterations 50

# Antennas, with diodes beside the gates
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $build/5_1_antennas.rpt

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/5_1_grt.odb
write_def $build/5_1_grt.def
