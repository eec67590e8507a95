# Clock trees for clk and pclk, then setup and hold repair against the built trees

set stage_input 3_3_place
source flow/setup.tcl
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# A tree buffer whose loads see a slew over clock_leaf_aim at the slow corner on the placement estimate takes the
# next size of clock_leaf_sizes. A buffer that a clock gate drives grows no larger than clock_gate_buffer, whose input
# the gate drives within the aim; where that is not enough, a second buffer of the largest size beside it takes its
# net. A buffer of the largest size is left to the routed stage, which judges its far loads on the extracted wiring
# (repair_clock_slews in flow/setup.tcl). The estimate read within 7% of the extracted slew for nine in ten leaves
# (R30), so the aim sits that far and more below the bar of 130 ps.
proc strengthen_weak_leaves {} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set resized 0
    set staged 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $::clock_leaf_sizes $master]} continue
        set worst 0.0
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
        if {$worst <= $::clock_leaf_aim} continue
        set next [dict get $::clock_leaf_sizes $master]
        set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$input_driver ne "NULL" && [[[$input_driver getInst] getMaster] getName] eq "sg13g2_slgcp_1" && \
            [lsearch $::clock_buffers $next] > [lsearch $::clock_buffers $::clock_gate_buffer]} {
            # A clock gate drives this buffer, and a larger one would load the gate past the aim: a second stage
            # beside it takes the net
            lassign [$inst getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_stage
            insert_buffer -buffer_cell [lindex $::clock_buffers end] -net [$net getName] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name $name \
                -net_name clknet_${name}
            incr staged
            continue
        }
        replace_cell [get_cells [$inst getName]] $next
        incr resized
    }
    puts "clock: $resized tree buffers over a load slew of $::clock_leaf_aim ns take the next size, $staged behind a clock gate take a second stage"
}

# A clock gate is a cell of size 1, and the tree builder may hang its first buffer hundreds of microns away. Where a
# gate's loads see a slew over clock_leaf_aim, the one tree buffer that it drives moves beside it, or a buffer at the
# gate's output takes over its loads.
proc buffer_weak_gates {} {
    estimate_parasitics -placement
    set block [ord::get_db_block]
    set added 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set output [$inst findITerm GCLK]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
        if {![llength $loads]} continue
        set worst 0.0
        foreach load $loads {
            set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
        if {$worst <= $::clock_leaf_aim} continue
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
            # The gate drives one buffer of the tree: that buffer moves to the gate, and adds no level
            set buffer [[lindex $loads 0] getInst]
            $buffer setLocation $x $y
            if {[lsearch $::clock_buffers [[$buffer getMaster] getName]] > [lsearch $::clock_buffers $::clock_gate_buffer]} {
                replace_cell [get_cells [$buffer getName]] $::clock_gate_buffer
            }
            incr moved
            continue
        }
        set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_out
        insert_buffer -buffer_cell $::clock_gate_buffer -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name clknet_${name}
        incr added
    }
    puts "clock: of the clock gates over a load slew of $::clock_leaf_aim ns, $moved have their one buffer moved beside them and $added take a buffer at their output"
}

# Each functional clock gate stands at the middle of its loads before the tree is built, so that the builder hangs it
# on a leaf of the region that it clocks and its own branch stays short. The placer had put some gates beside their
# enable logic, up to hundreds of microns from their flops, and the routed stage then put a repeater ahead of one
# (R41). The enable paths have most of a period to spare.
proc gates_to_loads {} {
    set block [ord::get_db_block]
    set moved 0
    set distances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match g_spare* [body [$inst getName]]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set xs {}
        set ys {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {![llength $xs]} continue
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        lassign [$inst getLocation] x y
        lappend distances [expr {(abs($x - $cx) + abs($y - $cy)) / double([$block getDbUnitsPerMicron])}]
        $inst setLocation $cx $cy
        incr moved
    }
    set distances [lsort -real $distances]
    puts [format "clock: %d clock gates moved to the middle of their loads, by %.1f um at most, median %.1f um" $moved \
        [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]]]
    detailed_placement
}
gates_to_loads

# Trees. Liberty's fanout limit of 8 binds the clock nets too, so clusters keep to it.
# Leaf buffers are the smallest that drive a cluster; larger ones cost 0.6 mW more in the leaves' own switching.
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew \
    -sink_clustering_buffer $clock_leaf_buffer {*}$clock_tree_options

# A clock of few registers may be left without a tree, so its port then gets a buffer of its own
set block [ord::get_db_block]
foreach clock {clk pclk} {
    set bare 0
    foreach load [[[$block findBTerm $clock] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] ni $clock_buffers} { set bare 1 }
    }
    if {$bare} { insert_buffer -buffer_cell sg13g2_buf_8 -net $clock -buffer_name ${clock}_root -net_name ${clock}_root }
}

# Each root buffer stands beside its clock port. The builder put pclk's root 520 um from the pin, and the port's wire
# to it then missed the slew bar at the slow corner (R41).
foreach clock {clk pclk} {
    set port [$block findBTerm $clock]
    set loads [lmap load [[$port getNet] getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$root getLocation] rx ry
    set distance [expr {(abs($rx - $px) + abs($ry - $py)) / double([$block getDbUnitsPerMicron])}]
    if {$distance <= $clock_root_reach} continue
    $root setLocation $px $py
    puts [format "clock: %s's root %s moves beside its pin, from %.1f um" $clock [$root getName] $distance]
}
detailed_placement

# The SRAMs' read paths bind, so their clock pins are clocked early, as the specification plans, those of the
# masters in sram_clock_early_masters (a two-cycle read needs none). Each moves from its
# leaf to a net of the same tree that arrives between sram_clock_advance and sram_clock_advance_max sooner and passes
# within reach of the pin, with room under the fanout limit. Of those, the latest is taken; where none is, the pin
# stays on its leaf. Hold at the SRAMs' inputs gains from it too. Without the lower bound one pin went to the root
# net, 1.3 ns ahead of the flops (R41).
proc pin_arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    return [get_property $pin arrival_max_rise]
}
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set tree_nets {}
foreach net [$block getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lappend tree_nets [list $net [tree_root $net] [pin_arrival $driver]]
}
set moves {}
set taken {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set early 0
    foreach pattern $sram_clock_early_masters { if {[string match $pattern [[$inst getMaster] getName]]} { set early 1 } }
    if {!$early} {
        puts "clock: [$inst getName] keeps its clock pins on their leaves"
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set leaf [$iterm getNet]
        set root [tree_root $leaf]
        set latest [expr {[pin_arrival $iterm] - $sram_clock_advance}]
        set earliest [expr {[pin_arrival $iterm] - $sram_clock_advance_max}]
        set best NULL
        set best_arrival 0.0
        foreach item $tree_nets {
            lassign $item net net_root arrival
            if {$net_root ne $root || $arrival > $latest || $arrival < $earliest || $arrival <= $best_arrival} continue
            set loads [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
            if {[llength $loads] >= $clock_cluster_size || ([dict exists $taken $net] && [dict get $taken $net] ne [$inst getName])} continue
            set near 0
            foreach load $loads {
                lassign [$load getAvgXY] found x y
                if {abs($x - $pin_x) + abs($y - $pin_y) <= $sram_clock_reach * $dbu} { set near 1 }
            }
            if {!$near} continue
            set best $net
            set best_arrival $arrival
        }
        if {$best eq "NULL"} {
            puts "clock: [$inst getName]/[[$iterm getMTerm] getName] stays on its leaf"
            continue
        }
        lappend moves $iterm $best
        dict set taken $best [$inst getName]
    }
}
set pins {}
set left {}
foreach {iterm net} $moves {
    set leaf [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    dict lappend pins [list [[$iterm getInst] getName] [$net getName]] $name
    puts "clock: $name moved from [$leaf getName] to [$net getName]"
    lappend left $leaf
}

# A leaf that served only an SRAM pin is left driving nothing, so its buffer goes
foreach leaf [lsort -unique $left] {
    if {[llength [$leaf getITerms]] > 1} continue
    set buffer [[$leaf getFirstOutput] getInst]
    puts "clock: [$buffer getName] drives nothing and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
}

# The branch to a moved pin can be long, so a buffer at the macro keeps its clock edge sharp. A two-port SRAM
# whose pins moved to two nets gets a buffer on each.
set buffers {}
dict for {key names} $pins {
    lassign $key inst net
    set name ${inst}_clock[expr {[dict exists $buffers $inst] ? "_[dict get $buffers $inst]" : ""}]
    dict incr buffers $inst
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $names] -buffer_name $name -net_name $name
}

# Each lane's sum register takes the accumulator through a plain wire, each behind its own clock gate. The tree
# balanced the two gates only coarsely and hung the sum gate up to 90 ps later than the MAC gate, which cost 307 hold
# buffers on the sum registers in R12. The sum gate now hangs on the MAC gate's own tree net, and its smaller subtree
# then clocks the sum registers a little before the accumulator.
set sum_gates {}
foreach inst [$block getInsts] {
    if {[string match *u_sum_gate.u_cell [string map {\\ {}} [$inst getName]]]} { lappend sum_gates $inst }
}
set moved_gates 0
foreach inst $sum_gates {
    set name [$inst getName]
    set lane [string map {\\ {} .u_sum_gate.u_cell {}} $name]
    set mac_gate [$block findInst [string map [list u_sum_gate u_mac_gate] $name]]
    set mac_net [[$mac_gate findITerm CLK] getNet]
    set sum_clock [$inst findITerm CLK]
    set loads [llength [lmap load [$mac_net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]]
    if {$loads >= $clock_cluster_size} {
        puts "clock: $lane keeps its sum gate on [[$sum_clock getNet] getName], [$mac_net getName] is full"
        continue
    }
    set old_net [$sum_clock getNet]
    $sum_clock disconnect
    $sum_clock connect $mac_net
    incr moved_gates
    if {[llength [$old_net getITerms]] == 1} {
        set buffer [[$old_net getFirstOutput] getInst]
        puts "clock: [$buffer getName] drives nothing and is removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
    }
}
puts "clock: $moved_gates sum gates moved to their MAC gate's net"

buffer_weak_gates
strengthen_weak_leaves

# That left the sum registers of a lane up to a buffer level ahead of its accumulators, and they set the spread of the
# flops' clock arrival (0.26 to 0.32 ns in R23). A small buffer ahead of the sum gate takes back that lead in each lane
# whose sum registers arrive more than sum_gate_lead ahead of its accumulators; where a buffer at the gate's output
# already takes it back, a delay on top would make them the latest flops of the block (R30).
proc earliest_clock {pattern} {
    set low inf
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "direction == input"] {
        if {![string match */CLK [get_full_name $pin]]} continue
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value]} { set low [expr {min($low, $value)}] }
    }
    return $low
}
estimate_parasitics -placement
set delayed 0
foreach inst $sum_gates {
    set lane [string map {\\ {} .u_sum_gate.u_cell {}} [$inst getName]]
    set lead [expr {[earliest_clock $lane.accumulator*] - [earliest_clock $lane.sum_q*]}]
    if {$lead <= $sum_gate_lead} continue
    set buffer_name [string map {. _ [ _ ] _} $lane]_sum_delay
    insert_buffer -buffer_cell $sum_gate_delay -load_pins [get_pins [$inst getName]/CLK] \
        -buffer_name $buffer_name -net_name ${buffer_name}_clk
    puts [format "clock: %s's sum registers lead its accumulators by %.3f ns and take a delay" $lane $lead]
    incr delayed
}
puts "clock: $delayed sum gates delayed"

# The gates' buffers and the stronger leaves move some gated branches off the builder's balance (see
# balance_gated_branches in flow/setup.tcl)
balance_gated_branches placement
detailed_placement

# Port budgets now count from the mean arrival at the built trees
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
tighten_result_ready
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair at both corners, with the wider hold margin at the SRAMs
sram_hold_uncertainty
lane_setup_uncertainty
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells are sized down where slack allows, for power, and the second round restores the margins
repair_timing -recover_power 100

# Hold buffers can be slow at the SRAMs' data pins, so slew is repaired again and both checks after it
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
observe_retap
restore_port_buffers

# The tree and the repairs moved control logic, a cell at times by hundreds of microns (R23), so the spare groups are
# placed again on the cells as they now stand. Each spare gate's clock pin moves to the nearest ungated leaf of the
# clk tree that clocks flops and has room under the fanout limit, so that its wire stays short and a flop that a
# metal-only change takes is clocked with the flops: a leaf that feeds only clock gates and buffers arrives a tree
# level early (1.38 ns against 1.64 to 1.85 at the flops, and a skew of 0.471 ns, in release 1.5's first layout).
set spare_groups [place_spare_groups]
set leaves {}
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || [tree_root $net] ne [[$block findBTerm clk] getNet]} continue
    set loads [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
    if {[llength $loads] >= $clock_cluster_size} continue
    set flops 0
    foreach load $loads {
        if {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} { incr flops }
    }
    if {!$flops} continue
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    lappend leaves [list $net $x $y [llength $loads]]
}
dict for {index members} $spare_groups {
    foreach inst $members {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        lassign [$inst getLocation] gate_x gate_y
        set best -1
        set best_distance inf
        for {set i 0} {$i < [llength $leaves]} {incr i} {
            lassign [lindex $leaves $i] net x y count
            if {$count >= $clock_cluster_size} continue
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best < 0} { error "no clk leaf with room for [$inst getName]" }
        lassign [lindex $leaves $best] net x y count
        set clock_pin [$inst findITerm CLK]
        set old_net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $net
        if {[llength [$old_net getITerms]] == 1 && [set driver [$old_net getFirstOutput]] ne "NULL"} {
            puts "clock: [[$driver getInst] getName] drives nothing and is removed"
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old_net
        }
        lset leaves $best 3 [expr {$count + 1}]
        puts [format "clock: spare gate of group %d on %s, %.1f um from its buffer" $index [$net getName] [expr {$best_distance / double($dbu)}]]
    }
}
strengthen_weak_leaves
detailed_placement
check_placement -verbose

# Timing after the tree
estimate_parasitics -placement
report_clock_skew -digits 3
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {slew cap fanout}
report_checks -corner fast -path_delay min -group_path_count 5 -format end
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The tree's slews on the placement estimate at the slow corner, which the routed stage compares with the extraction
set channel [open $build/4_1_cts_clock_slews.txt w]
foreach {name slew} [clock_tree_slews] { puts $channel [list $name $slew] }
close $channel

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
