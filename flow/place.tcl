# Placement of the stitched netlist: timing-driven global placement, repair, legal placement

set stage_input 3_2_scan_stitch
source flow/setup.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

# Electrical repair; scan_en is held by case analysis in the functional constraints, so its tree is built here
estimate_parasitics -placement
repair_design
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
