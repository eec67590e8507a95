# Routing of the change's nets alone, in a scratch session from the edited DEF. The router also moves neighbouring
# nets and the clock trunks, whatever their wire type, so every other net is held: its wires become special wires
# of the same shapes, which the routers leave as they are. The changed nets lose their old wires and are routed
# anew; their wiring is then spliced into the edited DEF (eco/def_splice.py), so that every held net keeps its
# wiring byte for byte.

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $build/6_1_edit.def
set block [ord::get_db_block]

# The changed nets, as the edit listed them
set changed [dict create]
set channel [open $build/eco_nets.txt]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    set name [lindex [split $line \t] 0]
    if {[$block findNet $name] eq "NULL"} { error "eco route: no net $name" }
    dict set changed $name 1
}
close $channel

# Held nets: each segment and via of the wire as a special shape
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "eco route: net [$net getName] has a via that is not a technology via" }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] \
                NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                NONE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    return $count
}

set held 0
set held_nets {}
set shapes 0
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        continue
    }
    if {[$net getWire] eq "NULL"} continue
    incr shapes [hold_net $net]
    incr held
    lappend held_nets $net
}
puts "eco route: $held nets held with $shapes shapes, [dict size $changed] nets to route ($cleared had wires)"

# Routing of the changed nets on the flow's layers, Metal1 to signal_layer_top
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/6_2_congestion.rpt -verbose
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $build/6_2_route_drc.rpt -verbose 1
# Only the changed nets' wiring is wanted from this session: the held copies go before the DEF is written, since
# a DEF cannot hold some of their small patches as special wires
foreach net $held_nets {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
write_def $build/6_2_route.def
