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
    -output_drc $build/5_2_route_drc.rpt
puts "eco: [llength $rerouted] nets routed again"

# Antennas on the new wiring, with diodes and a second route where any remain
if {[check_antennas -report_file $build/5_2_route_antennas.rpt] > 0} {
    set before_antennas [layout_state]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_changed $before_antennas
    lappend rerouted {*}[unroute_changed $before_antennas]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -output_drc $build/5_2_route_drc.rpt
    check_antennas -report_file $build/5_2_route_antennas.rpt
}

# Scan chains as stitched now, for the shift check
proc chain_step {net} {
    set nets [list $net]
    set port ""
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { set port [$bterm getName] }
        }
        foreach iterm [$current getITerms] {
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SCD"} { return [list flop [$iterm getInst]] }
            if {$pin ne "A"} continue
            if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {$port ne ""} { return [list port $port] }
    error "eco: scan chain ends at net [$net getName]"
}
set channel [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains_clk + $scan_chains_pclk} {incr chain} {
    set members {}
    set step [chain_step [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    while {[lindex $step 0] eq "flop"} {
        set flop [lindex $step 1]
        lappend members [$flop getName]
        set step [chain_step [[$flop findITerm Q] getNet]]
    }
    set clock [expr {$chain < $scan_chains_clk ? "clk" : "pclk"}]
    puts $channel "chain $chain clock $clock length [llength $members]"
    foreach name $members { puts $channel "  $name" }
    puts "eco: chain $chain to [lindex $step 1], [llength $members] flip-flops"
}
close $channel

write_changes $before $rerouted $build/5_2_route_changes.txt
write_db $build/5_2_route.odb
write_def $build/5_2_route.def
