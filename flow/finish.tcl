# Fill, supply connections, checks of the routed layout, and the final database, DEF and netlist

set stage_input 5_5_change
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Fill cells only; the kit's decap cells break rule M1.b
filler_placement $filler_cells
global_connect
check_placement -verbose

# Router's rule check and antennas on the final wiring
drt::check_drc -output_file $build/6_final_drc.rpt
check_antennas -report_file $build/6_final_antennas.rpt
foreach net {VDD VSS} { check_power_grid -net $net }

set final $build/final
file mkdir $final
write_db $final/$design_top.odb
write_def $final/$design_top.def
write_verilog -remove_cells $filler_cells $final/$design_top.v
write_sdc $final/$design_top.sdc

# Timing on the extracted wiring, extracted as sign-off extracts it, at the nominal corner
signoff_extraction $final/$design_top.def $build/6_final_nominal.spef
read_spef $build/6_final_nominal.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
