# Closing repairs on the routed database, timed on the extracted wiring

set stage_input 5_2_route
set ::clock_tree_built 1
source flow/setup.tcl
set_propagated_clock [all_clocks]
tighten_result_ready
tighten_input_hold

# The result outputs' hold at the fast corner left 0.068 ns to a chip balanced to release 1.7's views, whose balance
# point lies 0.042 ns later than this release's (R44 trial 1), against the bar of 0.080 ns at both balance points. The
# closing repair takes their earliest required time output_hold_margin later than written, so that it delays them.
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast line_sync}]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$output_hold_margin}] $result_outputs
set block [ord::get_db_block]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

# Setup at the slow corner, hold at the fast one, and the limit violators of both. Returns the count of failing
# items, a negative slack counting as one.
proc eco_report {file} {
    set setup_wns [sta::worst_slack_scene $::slow max]
    set hold_wns [sta::worst_slack_scene $::fast min]
    set lines [list \
        "setup WNS slow [sta::format_time $setup_wns 3]" \
        "setup TNS slow [sta::format_time [sta::total_negative_slack_scene_cmd $::slow max] 3]" \
        "hold WNS fast [sta::format_time $hold_wns 3]" \
        "hold TNS fast [sta::format_time [sta::total_negative_slack_scene_cmd $::fast min] 3]" \
        "slew violators [set slews [sta::max_slew_violation_count]]" \
        "capacitance violators [set caps [sta::max_capacitance_violation_count]]" \
        "fanout violators [set fanouts [sta::max_fanout_violation_count]]"]
    set channel [open $file w]
    foreach line $lines {
        puts "eco: $line"
        puts $channel $line
    }
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 >> $file
    report_checks -corner slow -path_delay max -group_path_count 5 -format end >> $file
    report_checks -corner fast -path_delay min -group_path_count 5 -format end >> $file
    return [expr {($setup_wns < 0) + ($hold_wns < 0) + $slews + $caps + $fanouts}]
}

# Master, place and orientation of a cell, and the pins of a net
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}

# Every cell and signal net, to find what a repair changed
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return [list $cells $nets]
}

# Cells added, resized or moved since a state was taken
proc changed_cells {state} {
    set cells [lindex $state 0]
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} { lappend changed $inst }
    }
    return $changed
}

# Legal places for the changed cells alone. The others are locked so that the legalizer leaves them.
proc place_changed {state} {
    set changed {}
    foreach inst [changed_cells $state] { dict set changed $inst 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of the nets whose pins changed or moved are removed, so that the incremental route draws them anew
proc unroute_changed {state} {
    set nets [lindex $state 1]
    set touched {}
    foreach inst [changed_cells $state] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict keys $touched]
}

# Extracted wiring at each corner as sign-off extracts and scales it (signoff_extraction in flow/setup.tcl,
# flow/spef_scale.tcl). Timed on the nominal extraction at both corners, a layout read 0.40 ns of setup slack where
# sign-off found -0.11 ns, on a path of long wires.
source flow/spef_scale.tcl
set_extraction_rules_file $platform/IHP_rcx_patterns.rules
proc corner_parasitics {name} {
    write_def $::build/${name}.def
    signoff_extraction $::build/${name}.def $::build/${name}_nominal.spef
    file delete $::build/${name}.def
    dict for {corner factor} $::corner_capacitance {
        scale_spef $::build/${name}_nominal.spef $::build/${name}_$corner.spef $factor
        read_spef -corner $corner $::build/${name}_$corner.spef
    }
}

# Pins that break sign-off's antenna rule (flow/antenna_check.tcl)
set channel [open $build/5_2_antenna_pins.txt]
set antenna_pins [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel

# The spare flops stand where the tree stage legalized them, and the repairs since have moved control logic. Where
# a control-logic cell lies more than spare_reach from every spare flop (the bar of make spare-check is 210 um),
# the nearest group's flops move towards it until it lies spare_target from them, onto free sites, since the
# legalizer takes a cell that stands illegally on a routed layout back to its own site (R30 trial 42); they are open
# but for ties and their spare gate. Where no site nearer is free, the control-logic cell moves towards them instead.
proc spare_farthest {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set control_units {u_regs u_sequencer u_input u_peak u_output u_line_stats}
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp {^g_spare\\?\[\d+\\?\]\.u_group\.u_flop_\d$} [body [$inst getName]]]} { lappend flops $inst }
    }
    set farthest ""
    set farthest_distance -1
    foreach inst [$block getInsts] {
        if {[lindex [split [body [$inst getName]] .] 0] ni $control_units} continue
        lassign [$inst getLocation] x y
        set nearest inf
        set nearest_flop ""
        foreach flop $flops {
            lassign [$flop getLocation] fx fy
            set distance [expr {hypot($x - $fx, $y - $fy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_flop $flop
            }
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest [list $inst $nearest_flop]
        }
    }
    return [list [expr {$farthest_distance / double($dbu)}] {*}$farthest $flops]
}
proc spare_reach {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [spare_farthest] distance inst flop flops
    puts [format "eco: farthest control-logic cell %.1f um from a spare flop" $distance]
    if {$distance <= $::spare_reach} { return 0 }
    set farthest_distance [expr {$distance * $dbu}]
    set reach [expr {$::spare_target * $dbu}]
    lassign [$inst getLocation] x y
    lassign [$flop getLocation] fx fy
    set step [expr {($farthest_distance - $reach) / $farthest_distance}]
    set dx [expr {round(($x - $fx) * $step)}]
    set dy [expr {round(($y - $fy) * $step)}]
    set group [lindex [split [body [$flop getName]] .] 0]
    set moved 0
    foreach spare $flops {
        if {[lindex [split [body [$spare getName]] .] 0] ne $group} continue
        lassign [$spare getLocation] sx sy
        lassign [free_site $spare [expr {$sx + $dx}] [expr {$sy + $dy}]] nx ny orient
        if {$nx eq "" || ($nx == $sx && $ny == $sy)} {
            puts "eco: no free site nearer the aim for [$spare getName]"
            continue
        }
        $spare setLocation $nx $ny
        $spare setOrient $orient
        incr moved
        puts [format "eco: %s moves %.1f um towards %s" [$spare getName] [expr {hypot($nx - $sx, $ny - $sy) / $dbu}] \
            [$inst getName]]
    }
    if {$moved} { return 1 }
    # Where the spare flops have no free site nearer, the control-logic cell moves towards them instead, to the free
    # site nearest the point spare_target from the flop
    set step [expr {($farthest_distance - $::spare_target * $dbu) / $farthest_distance}]
    lassign [free_site $inst [expr {round($x - ($x - $fx) * $step)}] [expr {round($y - ($y - $fy) * $step)}]] nx ny orient
    if {$nx eq "" || ($nx == $x && $ny == $y)} {
        puts "eco: no free site nearer for [$inst getName] either"
        return 0
    }
    $inst setLocation $nx $ny
    $inst setOrient $orient
    puts [format "eco: %s moves %.1f um towards %s, now %.1f um from it" [$inst getName] \
        [expr {hypot($nx - $x, $ny - $y) / $dbu}] [$flop getName] [expr {hypot($nx - $fx, $ny - $fy) / $dbu}]]
    return 1
}

# The nearest free legal site for a cell to a point: the legalizer on a routed layout takes a cell that stands
# illegally back to its routed place, so a moved cell must land on a free site of a row
proc free_site {inst tx ty} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set best ""
    set best_cost inf
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $ty) > 20000} continue
        set site_width [[$row getSite] getWidth]
        set taken {}
        foreach other [$block getInsts] {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
            if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
            lappend taken [list [$other_box xMin] [$other_box xMax]]
        }
        set taken [lsort -integer -index 0 $taken]
        set x [$box xMin]
        foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
            lassign $span x0 x1
            # The free stretch from x to x0 holds the cell at the site nearest the aim
            set first [expr {$x + (($x - [$box xMin]) % $site_width ? $site_width - ($x - [$box xMin]) % $site_width : 0)}]
            set last [expr {$x0 - $width}]
            if {$last >= $first} {
                set aim [expr {min(max($tx, $first), $last)}]
                set aim [expr {$first + (($aim - $first) / $site_width) * $site_width}]
                set cost [expr {abs($aim - $tx) + abs([$box yMin] - $ty)}]
                if {$cost < $best_cost} {
                    set best [list $aim [$box yMin] [$row getOrient]]
                    set best_cost $cost
                }
            }
            set x [expr {max($x, $x1)}]
        }
    }
    return $best
}

# Timing before, and the spread of the clk flops' arrival at the slow corner on the extracted wiring
corner_parasitics 5_3_eco_before
set failing [expr {[eco_report $build/5_3_eco_before.rpt] + [llength $antenna_pins]}]
# The release bars are +0.45 ns of setup and +0.080 ns of hold at sign-off: a layout short of eco_setup_target or
# eco_hold_target on this extraction is repaired too
if {[sta::worst_slack_scene $slow max] >= 0 && [sta::worst_slack_scene $slow max] < $eco_setup_target} { incr failing }
if {[sta::worst_slack_scene $fast min] >= 0 && [sta::worst_slack_scene $fast min] < $eco_hold_target} { incr failing }
lassign [clk_flop_spread] low high median
set spread [expr {$high - $low}]
puts [format "eco: clk flops arrive %.3f to %.3f ns, median %.3f, spread %.3f ns against %.3f" $low $high $median \
    $spread $clock_skew_target]

clock_estimate_error $build/4_1_cts_clock_slews.txt
set clock_slew [clock_tree_worst_slew]
puts [format "eco: worst clock slew %.3f ns against %.3f" $clock_slew $clock_extracted_aim]
if {[lindex [spare_farthest] 0] > $spare_reach} { incr failing }
set observe_moves [observe_retap 1]
puts "eco: $observe_moves observe point inputs off their SRAM pins' nets"
if {$observe_moves > 0} { incr failing }

if {$failing == 0 && $spread <= $clock_skew_target && $clock_slew <= $clock_extracted_aim} {
    puts "eco: nothing fails, the routed database is written unchanged"
    write_db $build/5_3_eco.odb
    write_def $build/5_3_eco.def
    exit
}

# Routing layers and capacities as at global routing, for the incremental route
set_routing_layers -signal $route_layer_bottom-$signal_layer_top -clock $route_layer_bottom-$signal_layer_top
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set eco_start [layout_state]
set rerouted {}

# Clock slews on the extracted wiring, in a round of their own, before the balance is judged again
if {$clock_slew > $clock_extracted_aim} {
    set before [layout_state]
    global_route -start_incremental
    repair_clock_slews
    place_changed $before
    check_placement -verbose
    lappend rerouted {*}[unroute_changed $before]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -output_drc $build/5_3_eco_drc.rpt
    corner_parasitics 5_3_eco_slews
    set failing [expr {[eco_report $build/5_3_eco_slews.rpt] + [llength $antenna_pins]}]
    lassign [clk_flop_spread] low high median
    set spread [expr {$high - $low}]
    puts [format "eco: after the clock slews, worst %.3f ns; clk flops arrive %.3f to %.3f ns, spread %.3f ns" \
        [clock_tree_worst_slew] $low $high $spread]
}

# The clk tree's balance on the extracted wiring, in a round of its own: the placement estimate that the tree stage
# balanced on put some branches up to 0.1 ns off where the extraction finds them (R30), so a gated branch late by more
# than the window moves a level up and an early one or an early ungated leaf takes a delay, and the changed clock
# nets are routed and extracted again before the other repairs. A move is judged by the arrival at the new net's
# driver, without the new wire to the gate, so a design may take further rounds (clock_balance_rounds, 1 unless its
# settings say otherwise) while the spread stays over the target, in which clock pins move only where
# clock_balance_later_moves is set
set balance_rounds [expr {[info exists clock_balance_rounds] ? $clock_balance_rounds : 1}]
set balance_later_moves [expr {[info exists clock_balance_later_moves] ? $clock_balance_later_moves : 1}]
for {set round 1} {$round <= $balance_rounds && $spread > $clock_skew_target} {incr round} {
    set before [layout_state]
    global_route -start_incremental
    balance_gated_branches current [expr {$round == 1 || $balance_later_moves}]
    place_changed $before
    check_placement -verbose
    lappend rerouted {*}[unroute_changed $before]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -output_drc $build/5_3_eco_drc.rpt
    corner_parasitics 5_3_eco_balanced
    set failing [expr {[eco_report $build/5_3_eco_balanced.rpt] + [llength $antenna_pins]}]
    lassign [clk_flop_spread] low high median
    set spread [expr {$high - $low}]
    puts [format "eco: after balancing (round %d), clk flops arrive %.3f to %.3f ns, median %.3f, spread %.3f ns" \
        $round $low $high $median $spread]
}

# Repairs, each only where its check fails. Cells other than the new and resized ones stay where they are.
puts "eco: $failing items fail, repairing"
set before [layout_state]
global_route -start_incremental
spare_reach


# A diode beside each pin that breaks the antenna rule, joined to its net low in the stack
set diode_master [[ord::get_db] findMaster $antenna_diode]
set count 0
foreach item $antenna_pins {
    lassign $item net_name inst_name pin_name
    set net [$block findNet $net_name]
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master "antenna_eco_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    puts "eco: diode antenna_eco_$count at $inst_name/$pin_name on $net_name"
    incr count
}
if {$count} { global_connect }
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design
}
if {[sta::worst_slack_scene $slow max] < $eco_setup_target} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
}
if {[sta::worst_slack_scene $fast min] < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again
}
observe_retap
restore_port_buffers
place_changed $before
check_placement -verbose
lappend rerouted {*}[unroute_changed $before]
global_route -end_incremental
detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
    -output_drc $build/5_3_eco_drc.rpt

# Antennas on the new wiring, with diodes and a second route where any remain
if {[check_antennas -report_file $build/5_3_eco_antennas.rpt] > 0} {
    set before_antennas [layout_state]
    global_route -start_incremental
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_changed $before_antennas
    lappend rerouted {*}[unroute_changed $before_antennas]
    global_route -end_incremental
    detailed_route -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
        -output_drc $build/5_3_eco_drc.rpt
    check_antennas -report_file $build/5_3_eco_antennas.rpt
}

write_db $build/5_3_eco.odb
write_def $build/5_3_eco.def

# Changed cells and nets
set cells [lindex $eco_start 0]
set channel [open $build/5_3_eco_changes.txt w]
foreach inst [changed_cells $eco_start] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells $name]} {
        puts $channel "cell added $name $master"
    } elseif {[lindex [dict get $cells $name] 0] ne $master} {
        puts $channel "cell resized $name [lindex [dict get $cells $name] 0] $master"
    } else {
        puts $channel "cell moved $name $master"
    }
}
dict for {name state} $cells {
    if {[$block findInst $name] eq "NULL"} { puts $channel "cell removed $name [lindex $state 0]" }
}
foreach name [lsort -unique $rerouted] {
    puts $channel "net rerouted $name"
}
close $channel
puts "eco: [llength [changed_cells $eco_start]] cells changed, [llength [lsort -unique $rerouted]] nets rerouted"

# Timing after. What still fails is left to sign-off, which judges the final layout.
corner_parasitics 5_3_eco_after
set failing [eco_report $build/5_3_eco_after.rpt]
if {$failing > 0} { puts "eco: $failing items still fail after the repair" }
