# Functional change on release 1.9's routed and repaired database (eco/eco_plan.py's edits): netlist edits, legal
# places for the new cells with every other cell locked, and routing of the changed nets

set stage_input 5_3_eco
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source eco/eco_state.tcl

set before [layout_state]

# Edits of the plan
# Names as the netlist reader stores them, with escaped brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    return $inst
}
proc eco_remove {name} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    odb::dbInst_destroy $inst
}
proc eco_add {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell [db_name $name]]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
# A register's new name is given after routing, so that its nets are not taken as changed
set renames {}
proc eco_rename {name new_name} {
    if {[find_inst $name] eq "NULL"} { error "eco: no cell $name to rename" }
    lappend ::renames $name $new_name
}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_connect {inst_name pin net_name} {
    set inst [find_inst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
    set net [$::block findNet [db_name $net_name]]
    if {$net eq "NULL"} { set net [$::block findNet $net_name] }
    if {$net eq "NULL"} { error "eco: no net $net_name" }
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        if {$old_held} { $old setDoNotTouch 0 }
        $iterm disconnect
        if {$old_held} { $old setDoNotTouch 1 }
    }
    $iterm connect $net
    if {$held} { $net setDoNotTouch 1 }
}
source $::env(ECO_PLAN)
global_connect

# Nets left without a driver or a load
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        odb::dbNet_destroy $net
    }
}

# Legal places for the new cells, every other cell locked
place_changed $before
check_placement -verbose

# Routing of the changed nets
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set rerouted [unroute_changed $before]
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $build/5_4_change_drc.rpt
puts "eco: [llength $rerouted] nets routed again"

# Antennas on the new wiring, with diodes and a second route where any remain
if {[check_antennas -report_file $build/5_4_change_antennas.rpt] > 0} {
    set before_antennas [layout_state]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_changed $before_antennas
    lappend rerouted {*}[unroute_changed $before_antennas]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -output_drc $build/5_4_change_drc.rpt
    check_antennas -report_file $build/5_4_change_antennas.rpt
}

write_changes $before $rerouted $build/5_4_change_changes.txt
set channel [open $build/5_4_change_renamed.txt w]
foreach {name new_name} $renames {
    set inst [find_inst $name]
    if {![$inst rename [db_name $new_name]]} { error "eco: $name cannot take the name $new_name" }
    puts $channel "$name -> $new_name"
}
close $channel
puts "eco: [expr {[llength $renames] / 2}] registers renamed"
write_db $build/5_4_change.odb
write_def $build/5_4_change.def
