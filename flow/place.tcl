# Placement of the stitched netlist: timing-driven global placement, repair, legal placement

set stage_input 3_2_scan_stitch
source flow/setup.tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# Port buffers. The test controls are held by case analysis, which buffer_ports leaves out.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net $port -buffer_name ${port}_port -net_name ${port}_port
}

# Registered outputs. The spectrum interface allows no logic after the s_axis_tready flop, and the other functional
# outputs come straight from their flops too, so the nets from each such flop through its port buffer to the pin are
# kept out of repair and placement. Nothing is inserted there, though the flop and the port buffer may be resized.
# A scan chain ends on a functional flop whose own loads may need buffers, so the scan outputs keep only the net
# from the port buffer to the pin.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} continue
    set port_buffer [[[$port getNet] getFirstOutput] getInst]
    set flop_net [[$port_buffer findITerm A] getNet]
    set kept [list [[$port getNet] getName]]
    if {![string match scan_out* [$port getName]] && [[[[$flop_net getFirstOutput] getInst] getMaster] isSequential]} {
        lappend kept [$flop_net getName]
    }
    set_dont_touch [get_nets $kept]
}

# Timing-driven placement buffers long paths as it goes, so the ports' nets are kept before it starts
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
