# Detailed routing on the global routes' guides, Metal1 to Metal5

set stage_input 5_1_grt
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $build/5_2_route_drc.rpt
check_antennas -report_file $build/5_2_antennas.rpt

write_db $build/5_2_route.odb
write_def $build/5_2_route.def
