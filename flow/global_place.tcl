# First global placement, which gives the flip-flops' locations for scan stitching

set stage_input 2_3_pdn
source flow/setup.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
global_placement -density $placement_density -pad_left 1 -pad_right 1

write_db $build/3_1_global_place.odb
write_def $build/3_1_global_place.def
