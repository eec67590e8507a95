# Functional change on the routed database of release 1.2: netlist edits, placement of the new cells and routing
# of the changed nets

set stage_input ../flow/final/charlock_cpe
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source eco/eco_state.tcl

# Fill comes out, and goes back once the new cells are routed
set fill 0
foreach inst [$block getInsts] {
    if {[lsearch -exact $filler_cells [[$inst getMaster] getName]] >= 0} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco: $fill fill cells removed"
set before [layout_state]

# Edits of the plan
proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name to remove" }
    odb::dbInst_destroy $inst
}
proc eco_add {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $inst_name/$pin" }
    set net [$::block findNet $net_name]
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
    -output_drc $build/1_patch_drc.rpt
puts "eco: [llength $rerouted] nets routed again"

write_changes $before $rerouted $build/1_patch_changes.txt
write_db $build/1_patch.odb
write_def $build/1_patch.def
