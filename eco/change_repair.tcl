# Timing repair of the change, timed on the extracted wiring. Only the new cells and the nets whose pins changed
# may be repaired: every other cell and net of release 1.9 is held, so that it stays as it is.

set stage_input 5_4_change
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
# The constraints of the flow's closing stage (flow/eco.tcl)
tighten_result_ready
tighten_input_hold
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$output_hold_margin}] \
    [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast line_sync}]
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
source eco/eco_state.tcl
# Extracted wiring at each corner as sign-off extracts and scales it, as the flow's closing stage does
source flow/spef_scale.tcl
proc corner_parasitics {name} {
    write_def $::build/${name}.def
    signoff_extraction $::build/${name}.def $::build/${name}_nominal.spef
    file delete $::build/${name}.def
    dict for {corner factor} $::corner_capacitance {
        scale_spef $::build/${name}_nominal.spef $::build/${name}_$corner.spef $factor
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

proc eco_report {file} {
    set lines [list \
        "setup WNS slow [sta::format_time [sta::worst_slack_scene $::slow max] 3]" \
        "setup TNS slow [sta::format_time [sta::total_negative_slack_scene_cmd $::slow max] 3]" \
        "hold WNS fast [sta::format_time [sta::worst_slack_scene $::fast min] 3]" \
        "hold TNS fast [sta::format_time [sta::total_negative_slack_scene_cmd $::fast min] 3]" \
        "slew violators [sta::max_slew_violation_count]" \
        "capacitance violators [sta::max_capacitance_violation_count]" \
        "fanout violators [sta::max_fanout_violation_count]"]
    set channel [open $file w]
    foreach line $lines {
        puts "eco: $line"
        puts $channel $line
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $file
    report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -format end >> $file
    report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $file
    report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $file
    report_checks -corner fast -path_delay min -digits 3 >> $file
}

# The cells and nets of release 1.9 that the change left as they were
set changed [dict create]
foreach line [split [string trim [exec cat $build/5_4_change_changes.txt]] "\n"] {
    lassign [split $line " "] kind what name
    dict set changed $name $what
}
set held_cells 0
set held_nets 0
set held_before {}
set locked_cells {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} { lappend held_before $net }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name]} continue
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_cells $inst
    }
    incr held_cells
}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set touched 0
    foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} { set touched 1; break }
    }
    if {!$touched} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco: $held_cells cells and $held_nets nets held"

# Timing before
corner_parasitics 5_5_change_before
eco_report $build/5_5_change_before.rpt

set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Repairs of the new cells and nets
set before [layout_state]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
# Hold to twice the flow's margin; held endpoints of release 1.9 cannot take buffers
repair_timing -hold -hold_margin [expr {2 * $hold_margin}] -skip_cell_moves -skip_placing_again

# The repair leaves a new flop's input alone where the driver is a held cell of release 1.9, so a delay cell goes
# in front of each such input that is still under the margin: a long one on a scan input, a short one on a data
# input with setup to spare
set delayed 0
dict for {name what} $changed {
    if {$what ne "added"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    foreach {pin_name cell setup_needed} {SCD sg13g2_dlygate4sd3_1 0.0 D sg13g2_dlygate4sd1_1 0.6} {
        set pin [get_pins -quiet "[string map {\\[ [ \\] ]} $name]/$pin_name"]
        if {$pin eq ""} { error "eco: no pin $name/$pin_name" }
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if {$hold eq "" || $hold >= 2 * $hold_margin || ($setup ne "" && $setup < $setup_needed)} continue
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name change_hold -net_name change_hold_net
        incr delayed
    }
}
puts "eco: $delayed delay cells in front of new flops"
place_changed $before
check_placement -verbose
set rerouted [unroute_changed $before]
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $build/5_5_change_drc.rpt

# Antennas on the new wiring
if {[check_antennas -report_file $build/5_5_change_antennas.rpt] > 0} {
    set before_antennas [layout_state]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_changed $before_antennas
    lappend rerouted {*}[unroute_changed $before_antennas]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -output_drc $build/5_5_change_drc.rpt
    check_antennas -report_file $build/5_5_change_antennas.rpt
}

# The hold comes off again, and the nets that release 1.9 held stay held
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach net $held_before { $net setDoNotTouch 1 }
foreach inst $locked_cells { $inst setPlacementStatus PLACED }

write_changes $before $rerouted $build/5_5_change_changes.txt
write_db $build/5_5_change.odb
write_def $build/5_5_change.def

# Timing after
corner_parasitics 5_5_change_after
eco_report $build/5_5_change_after.rpt
