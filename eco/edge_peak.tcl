# Release 1.5, the metal-only change on release 1.4's routed database: STATUS.EDGE_PEAK from spare cells, and
# version 0x03 from the version ties. Every object is found by query on the netlist as laid out; no cell is added,
# removed, resized or moved. Writes the edited database's DEF (old wiring still on the changed nets), the nets whose
# pins changed with the reason for each, and the scan chains as stitched now. Routing is the next stage.
#
# Environment: BASE_BUILD (release 1.4's flow folder), FLOW_BUILD (this change's folder), EVENT_GROUP and
# FLAG_GROUP (the spare groups that the patched RTL names; the stage stops if its own choice differs), and
# BLOCKED, spare cells whose output the held wiring leaves the router no way to reach (found by the route stage
# of an earlier pass, eco/blocked_pins.py).

set base $::env(BASE_BUILD)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $::env(FLOW_THREADS)

# The fast corner alone, for the scan links' hold
define_corners fast
foreach file [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                   $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib] {
    read_liberty -corner fast $file
}
read_db $base/final/charlock_cpe.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set log [open $build/6_1_edit.txt w]
proc note {text} {
    puts "eco: $text"
    puts $::log $text
}

# Queries
proc db_name {name} { return [string map {[ \\[ ] \\]} $name] }
proc cell {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { set inst [$::block findInst $name] }
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    return $inst
}
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "eco: no pin [$inst getName]/$name" }
    return $iterm
}
proc master {inst} { return [[$inst getMaster] getName] }
# Names as written in the netlist, without the database's escapes
proc plain {name} { return [string map {\\ {}} $name] }
proc pin_name {iterm} { return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" }
proc net_at {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$name is open" }
    return $net
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return NULL
}
proc driver_cell {net} {
    set iterm [driver $net]
    if {$iterm eq "NULL"} { error "eco: net [$net getName] has no driving cell" }
    return [$iterm getInst]
}
proc loads {net} {
    return [lmap iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} continue; set iterm }]
}
proc inputs {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $nets
}
proc expect_master {inst pattern what} {
    if {![string match $pattern [master $inst]]} {
        error "eco: $what is [$inst getName] ([master $inst]), not $pattern: the netlist is not release 1.4's"
    }
}
# Centre of a pin in microns
proc where {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc xy {point} { return [format "(%.1f, %.1f)" {*}$point] }

# Fan-in cone of a net, a few cells deep
proc cone {net depth} {
    set cells {}
    set frontier [list $net]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach n $frontier {
            set iterm [driver $n]
            if {$iterm eq "NULL"} continue
            set inst [$iterm getInst]
            lappend cells [plain [$inst getName]]
            foreach {pin_name input} [inputs $inst] { lappend next $input }
        }
        set frontier $next
    }
    return $cells
}

# Edits. Every pin that the change connects or disconnects is counted, with its net's reason.
set touched [dict create]
proc touch {net reason} {
    if {$net eq "NULL"} return
    if {![dict exists $::touched [$net getName]]} { dict set ::touched [$net getName] $reason }
}
# Spare cells and their ties are dont_touch; that holds again after the edit
proc connect {iterm net reason} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old "loses [pin_name $iterm]"
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    set net_held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_held
    $inst setDoNotTouch $held
    touch $net $reason
    note "  [pin_name $iterm] -> [plain [$net getName]] ($reason)"
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    return [odb::dbNet_create $::block $name]
}

# The peak stage's terms. result_word[31] takes NOR(window_edge, not above_threshold); result_valid_q takes
# quotient_valid. The two inputs of that NOR are told apart by their cones: window_edge comes from peak_lag_q, the
# comparison with the threshold from peak_q.
note "Peak stage terms"
set valid_flop [cell {u_peak.result_valid_q$_DFF_PP0_}]
set quotient_valid [net_at $valid_flop D]
set word_flop [cell {u_peak.result_word[31]$_DFF_P_}]
set valid_gate [driver_cell [net_at $word_flop D]]
expect_master $valid_gate sg13g2_nor2_1 "the driver of result_word\[31\]'s D"
set window_edge NULL
set not_above NULL
foreach {pin_name input} [inputs $valid_gate] {
    set from_lag [llength [lsearch -all -glob [cone $input 4] {u_peak.peak_lag_q*}]]
    set from_peak [llength [lsearch -all -glob [cone $input 4] {u_peak.peak_q\[*}]]
    if {$from_lag > 0 && $from_peak == 0} { set window_edge $input }
    if {$from_peak > 0 && $from_lag == 0} { set not_above $input }
}
if {$window_edge eq "NULL" || $not_above eq "NULL"} { error "eco: cannot tell window_edge from above_threshold" }
note "  quotient_valid [$quotient_valid getName], window_edge [$window_edge getName],\
      not above_threshold [$not_above getName] (inputs of [$valid_gate getName])"

# The register file's terms. FRAME_ERROR's flag takes a21o(flag, NAND(write_status, access_wdata[0]), event); the
# write strobe's AND takes the STATUS address decode, which also selects the flag in the read multiplexer.
note "Register file terms"
set frame_flop [cell {u_regs.frame_error_flag$_DFF_PP0_}]
set frame_flag [net_at $frame_flop Q]
set frame_next [driver_cell [net_at $frame_flop D]]
expect_master $frame_next sg13g2_a21o_1 "the driver of frame_error_flag's D"
set wdata0 [net_at [cell {u_regs.access_wdata[0]$_DFF_P_}] Q]
set clear_gate NULL
foreach {pin_name input} [inputs $frame_next] {
    set inst [driver_cell $input]
    if {[master $inst] eq "sg13g2_nand2_1"} { set clear_gate $inst }
}
if {$clear_gate eq "NULL"} { error "eco: no clearing NAND in frame_error_flag's next state" }
set write_status NULL
foreach {pin_name input} [inputs $clear_gate] {
    if {$input ne $wdata0} { set write_status $input }
}
set status_and [driver_cell $write_status]
expect_master $status_and sg13g2_and2_1 "the driver of write_status"
set status_decode NULL
foreach {pin_name input} [inputs $status_and] {
    foreach iterm [loads $frame_flag] {
        foreach {other_pin other} [inputs [$iterm getInst]] {
            if {$other eq $input} { set status_decode $input }
        }
    }
}
if {$status_decode eq "NULL"} { error "eco: no STATUS decode beside frame_error_flag in the read multiplexer" }
set wdata3 [net_at [cell {u_regs.access_wdata[3]$_DFF_P_}] Q]
note "  write_status [$write_status getName] ([$status_and getName]), STATUS decode [$status_decode getName],\
      access_wdata\[3\] [$wdata3 getName]"

# ack_rdata[3] takes NAND3 of terms; one is NAND(register multiplexer bit 3, read in execute), whose second input
# is an inverter of the complement of read-in-execute. The same complement gates bit 0.
proc read_gates {bit} {
    set flop [cell "u_regs.ack_rdata\[$bit\]\$_DFF_P_"]
    set nand3 [driver_cell [net_at $flop D]]
    expect_master $nand3 sg13g2_nand3_1 "the driver of ack_rdata\[$bit\]'s D"
    set found {}
    foreach {pin_name input} [inputs $nand3] {
        set gate [driver_cell $input]
        if {[master $gate] ne "sg13g2_nand2_1"} continue
        foreach {gate_pin gate_input} [inputs $gate] {
            set inverter [driver_cell $gate_input]
            if {[master $inverter] ne "sg13g2_inv_1"} continue
            lappend found [list $nand3 $pin_name $input [net_at $inverter A]]
        }
    }
    return $found
}
set read_bit0 [lmap item [read_gates 0] { [lindex $item 3] getName }]
set read_term ""
foreach item [read_gates 3] {
    if {[lsearch -exact $read_bit0 [[lindex $item 3] getName]] >= 0} { set read_term $item }
}
if {$read_term eq ""} { error "eco: no read-in-execute gating shared by ack_rdata bits 0 and 3" }
lassign $read_term read_nand3 read_pin read_bit3 not_reading
expect_master [driver_cell $not_reading] sg13g2_or2_1 "the driver of not-reading"
note "  ack_rdata\[3\]: [$read_nand3 getName]/$read_pin takes [$read_bit3 getName];\
      not reading in execute [$not_reading getName]"

# Spare cells by function. A spare cell serves a function with some inputs left on their ties: an OAI21 whose A2
# stays tied low is a NAND2 of A1 and B1, and an AOI21 whose A1 stays tied high is a NOR2 of A2 and B1. Each
# entry gives the cell and its pins for the function's inputs and output, in order.
set functions [dict create \
    nand2 {{u_nand2_0 A B Y} {u_nand2_1 A B Y} {u_oai21_0 A1 B1 Y}} \
    nor2 {{u_nor2_0 A B Y} {u_nor2_1 A B Y} {u_aoi21_0 A2 B1 Y}} \
    aoi21 {{u_aoi21_0 A1 A2 B1 Y}} \
    inv {{u_inv_0 A Y} {u_inv_1 A Y}} \
    mux2 {{u_mux2_0 S A1 A0 X}} \
    buf {{u_buf_0 A X} {u_delay_0 A X}} \
    delay {{u_delay_0 A X}}]
set blocked [expr {[info exists ::env(BLOCKED)] ? $::env(BLOCKED) : ""}]
foreach name $blocked { note "Blocked: $name, whose output the held wiring covers (an earlier route pass)" }
set taken {}

# A free cell of the group for a function, its inputs connected to the nets given; returns its output pin
proc take {group function what args} {
    foreach entry [dict get $::functions $function] {
        set name "g_spare\[$group\].u_group.[lindex $entry 0]"
        if {[lsearch -exact $::taken $name] >= 0 || [lsearch -exact $::blocked $name] >= 0} continue
        set inst [cell $name]
        set pins [lrange $entry 1 end]
        if {[llength $args] != [llength $pins] - 1} { error "eco: $function takes [expr {[llength $pins] - 1}] inputs" }
        lappend ::taken $name
        note "  $what: $name ([master $inst]) as $function"
        foreach pin_name [lrange $pins 0 end-1] net $args { connect [pin $inst $pin_name] $net "$what" }
        return [pin $inst [lindex $pins end]]
    }
    error "eco: group $group has no free cell for $function ($what)"
}
proc free_cell {group function} {
    foreach entry [dict get $::functions $function] {
        set name "g_spare\[$group\].u_group.[lindex $entry 0]"
        if {[lsearch -exact $::taken $name] < 0 && [lsearch -exact $::blocked $name] < 0} { return [cell $name] }
    }
    return NULL
}
# The output of a taken cell onto a net
proc drive {iterm net what} { connect $iterm $net $what }

# Spare groups: a group's flop 0 is free while its reset is tied
proc group_cell {group name} { return [cell "g_spare\[$group\].u_group.$name"] }
set groups {}
set group_count 0
while {[$block findInst [db_name "g_spare\[$group_count\].u_group.u_flop_0"]] ne "NULL"} { incr group_count }
for {set group 0} {$group < $group_count} {incr group} {
    set tie [driver_cell [net_at [group_cell $group u_flop_0] RESET_B]]
    if {[string match sg13g2_tielo [master $tie]]} { lappend groups $group }
}
note "Spare groups with flop 0 free: $groups"

# The group for each flop: least sum of distances from its flop to the pins that the group's cells tap
proc choose_group {what pins taken} {
    set best ""
    foreach group $::groups {
        if {[lsearch -exact $taken $group] >= 0} continue
        set flop [where [pin [group_cell $group u_flop_0] D]]
        set cost 0.0
        foreach iterm $pins { set cost [expr {$cost + [distance $flop [where $iterm]]}] }
        note [format "  %s: group %d at %s, %.1f um to the tapped pins" $what $group [xy $flop] $cost]
        if {$best eq "" || $cost < [lindex $best 1]} { set best [list $group $cost] }
    }
    note "  $what: group [lindex $best 0]"
    return [lindex $best 0]
}
set event_pins [list [driver $quotient_valid] [driver $window_edge] [driver $not_above]]
set event_group [choose_group "edge event" $event_pins {}]
set flag_pins [list [driver $write_status] [driver $wdata3] [driver $status_decode] [driver $not_reading] \
                   [driver $read_bit3] [pin $read_nand3 $read_pin]]
set flag_group [choose_group "EDGE_PEAK flag" $flag_pins [list $event_group]]
foreach {what chosen expected} [list "edge event" $event_group $::env(EVENT_GROUP) \
                                     "EDGE_PEAK flag" $flag_group $::env(FLAG_GROUP)] {
    if {$chosen != $expected} {
        error "eco: the $what takes group $chosen here, and group $expected in the patched RTL"
    }
}

# Repeaters from the event flop at the east end to the flag's gates: evenly spaced points at most repeat_um
# apart, each served by the buffer of the nearest other group
set repeat_um 500.0
set from [where [pin [group_cell $event_group u_flop_0] Q]]
set to [where [pin [group_cell $flag_group u_aoi21_0] B1]]
set span [distance $from $to]
set count [expr {int(ceil($span / $repeat_um)) - 1}]
set repeaters {}
set used [list $event_group $flag_group]
for {set k 1} {$k <= $count} {incr k} {
    set point [list [expr {[lindex $from 0] + $k * ([lindex $to 0] - [lindex $from 0]) / ($count + 1.0)}] \
                    [expr {[lindex $from 1] + $k * ([lindex $to 1] - [lindex $from 1]) / ($count + 1.0)}]]
    set best ""
    for {set group 0} {$group < $group_count} {incr group} {
        if {[lsearch -exact $used $group] >= 0} continue
        set buffer [free_cell $group buf]
        if {$buffer eq "NULL"} continue
        set d [distance $point [where [pin $buffer A]]]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $group $d] }
    }
    lappend repeaters [lindex $best 0]
    lappend used [lindex $best 0]
    note [format "Repeater %d: ideal point %s, group %d's buffer %.1f um from it" $k [xy $point] {*}$best]
}
note [format "Event wire: %.1f um from %s to %s, %d repeaters" $span [xy $from] [xy $to] $count]

# Clock: the leaf pin that fed the group's spare gate feeds the flop, and the gate's clock input takes the
# group's first tie-low, so that the gate and flop 1 stay off. That holds where the gate hung on a flop leaf (a net
# of the clk tree whose other loads are flops' clock pins). A gate on a net that feeds clock gates and buffers is
# clocked a tree level early, as the gates are, so the flop there would arrive before every other flop; the flop
# then takes the nearest flop leaf of the clk tree with room (fewer than eight loads) instead.
proc flop_leaf {net skip} {
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {$inst eq $skip} continue
        if {![string match {sg13g2_sdf*} [master $inst]] || [[$iterm getMTerm] getName] ne "CLK"} { return 0 }
    }
    return 1
}
proc take_clock {group} {
    set gate [group_cell $group u_gate]
    set flop [group_cell $group u_flop_0]
    set leaf [net_at $gate CLK]
    set low [net_at $gate GATE]
    expect_master [driver_cell $low] sg13g2_tielo "the tie of group $group's gate"
    if {[flop_leaf $leaf $gate]} {
        note "Group $group clock: leaf [$leaf getName] ([llength [loads $leaf]] loads, flops and the spare gate)\
              from [plain [$gate getName]] to its flop 0"
    } else {
        set point [where [pin $flop CLK]]
        set best ""
        foreach net $::clock_nets {
            set count [llength [loads $net]]
            if {$count >= 8 || $count == 0 || ![flop_leaf $net NULL]} continue
            set d [distance $point [where [driver $net]]]
            if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d $count] }
        }
        if {$best eq ""} { error "eco: no flop leaf of the clk tree with room for group $group's flop" }
        note [format "Group %d clock: the gate's leaf %s feeds clock gates and buffers (%d loads); the flop takes\
                      flop leaf %s (%d loads), whose driver is %.1f um away" $group [$leaf getName] \
                  [llength [loads $leaf]] [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1]]
        set leaf [lindex $best 0]
    }
    connect [pin $gate CLK] $low "spare gate's clock input tied low"
    connect [pin $flop CLK] $leaf "leaf of the clock tree"
}

# Nearest net with room of a buffer tree: the nets below root whose drivers are buffers, with fewer than
# max_loads loads
proc tree_nets {root} {
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [loads [lindex $nets $index]] {
            set inst [$iterm getInst]
            if {[string match {sg13g2_buf_*} [master $inst]]} { lappend nets [net_at $inst X] }
        }
    }
    return $nets
}
proc nearest_with_room {nets point max_loads what} {
    set best ""
    foreach net $nets {
        set count [llength [loads $net]]
        if {$count >= $max_loads} continue
        foreach iterm [loads $net] {
            set d [distance $point [where $iterm]]
            if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d $count] }
        }
    }
    if {$best eq ""} { error "eco: no $what net with fewer than $max_loads loads" }
    lassign $best net d count
    note [format "  %s: %s, %d loads, a load %.1f um away" $what [$net getName] $count $d]
    return $net
}

# The clk tree's nets: from the port through buffers, not through clock gates
set clock_nets [tree_nets [[$block findBTerm clk] getNet]]
note "Clock tree: [llength $clock_nets] nets of clk before its gates"

# The core reset: the reset pins of the register file's flags hang on one buffer tree
set reset_root [net_at $frame_flop RESET_B]
while {[set up [driver $reset_root]] ne "NULL" && [string match {sg13g2_buf_*} [master [$up getInst]]]} {
    set reset_root [net_at [$up getInst] A]
}
set reset_nets [tree_nets $reset_root]
note "Core reset tree: root [$reset_root getName], [llength $reset_nets] nets"
if {[lsearch -exact $reset_nets [net_at $valid_flop RESET_B]] < 0} {
    error "eco: the peak stage's reset is not on the register file's reset tree"
}

# Scan enable: the flow's buffer tree from the port (scan_en_tree_*), not the buffers that synthesis put before
# the clock gates' test enables
set scan_nets {}
foreach net [tree_nets [[$block findBTerm scan_en] getNet]] {
    set iterm [driver $net]
    if {$iterm ne "NULL" && [string match scan_en_tree_* [[$iterm getInst] getName]]} { lappend scan_nets $net }
}
note "Scan enable tree: [llength $scan_nets] nets"

# Scan chains of release 1.4, one flop name a line after each 'chain' line
proc read_chains {file} {
    set chains {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
            lappend chains [list $index $clock {}]
        } elseif {[string trim $line] ne ""} {
            set last [lindex $chains end]
            lset chains end 2 [concat [lindex $last 2] [list [string map {\\ {}} [string trim $line]]]]
        }
    }
    close $channel
    return $chains
}
set chains [read_chains $base/scan_chains.txt]

# The nearest link of a clk chain, by the two wires that the splice draws (from the link's scan output to the new
# flop and from it to the next flop's scan input); the new flop goes between the link's two flops
set scan_links {}
proc splice_scan {flop group} {
    set point [where [pin $flop SCD]]
    set best ""
    foreach chain $::chains {
        lassign $chain index clock members
        if {$clock ne "clk"} continue
        for {set i 0} {$i + 1 < [llength $members]} {incr i} {
            set a [cell [lindex $members $i]]
            set b [cell [lindex $members [expr {$i + 1}]]]
            set qa [where [pin $a Q]]
            set db [where [pin $b SCD]]
            set drawn [expr {[distance $qa $point] + [distance $point $db]}]
            if {$best eq "" || $drawn < [lindex $best 0]} {
                set best [list $drawn $index $i $a $b [expr {$drawn - [distance $qa $db]}]]
            }
        }
    }
    lassign $best drawn index position a b added
    note [format "  scan: chain %d between %s and %s, %.1f um to and from the flop (%.1f um more than the link)" \
              $index [plain [$a getName]] [plain [$b getName]] $drawn $added]
    set link [net_at $b SCD]
    connect [pin $flop SCD] $link "scan link from [plain [$a getName]]"
    connect [pin $b SCD] [net_at $flop Q] "scan link to [plain [$b getName]]"
    lappend ::scan_links [list [pin $flop SCD] $group] [list [pin $b SCD] $group]
    set members [lindex $::chains $index 2]
    lset ::chains $index 2 [linsert $members [expr {$position + 1}] [$flop getName]]
}

# Scan enable: a net of the tree with room within scan_reach_um; otherwise the nearest leaf (a net that feeds scan
# enable pins alone), whose load nearest
# to the group moves with the new flop onto the group's spare buffer, which the leaf then drives
set scan_reach_um 60.0
proc scan_enable {group point} {
    set best ""
    set full ""
    foreach net $::scan_nets {
        set count [llength [loads $net]]
        set leaf 1
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] ne "SCE"} { set leaf 0 }
        }
        foreach iterm [loads $net] {
            set d [distance $point [where $iterm]]
            if {$count < 8 && ($best eq "" || $d < [lindex $best 1])} { set best [list $net $d $count] }
            if {$leaf && ($full eq "" || $d < [lindex $full 1])} { set full [list $net $d $count] }
        }
    }
    if {$best ne "" && [lindex $best 1] <= $::scan_reach_um} {
        lassign $best net d count
        note [format "  scan enable: %s, %d loads, a load %.1f um away" [$net getName] $count $d]
        return $net
    }
    lassign $full leaf d count
    set buffer [free_cell $group buf]
    if {$buffer eq "NULL"} { error "eco: group $group has no free buffer for the scan enable" }
    set moved ""
    foreach iterm [loads $leaf] {
        set d [distance [where [pin $buffer A]] [where $iterm]]
        if {$moved eq "" || $d < [lindex $moved 1]} { set moved [list $iterm $d] }
    }
    note [format "  scan enable: no tree net with room within %.0f um; leaf %s (%d loads) drives the group's\
              buffer, which takes %s (%.1f um away) and the flop" $::scan_reach_um [$leaf getName] $count \
              [pin_name [lindex $moved 0]] [lindex $moved 1]]
    set out [new_net "eco2_scan_en_g$group"]
    set moved_pin [lindex $moved 0]
    drive [take $group buf "scan enable to the spare buffer" $leaf] $out "scan enable from the spare buffer"
    connect $moved_pin $out "scan enable from the spare buffer"
    return $out
}

# A flop of a group taken: clock, core reset, scan enable and scan link
proc take_flop {group d_net q_net} {
    set flop [group_cell $group u_flop_0]
    set point [where [pin $flop RESET_B]]
    note "Group $group flop 0 at [xy $point]"
    take_clock $group
    connect [pin $flop RESET_B] [nearest_with_room $::reset_nets $point 8 "core reset"] "core reset"
    connect [pin $flop SCE] [scan_enable $group $point] "scan enable"
    connect [pin $flop D] $d_net "next state"
    connect [pin $flop Q] $q_net "register output"
    splice_scan $flop $group
}

# Edge event, in the group by the peak stage: NAND(quotient_valid, window_edge) and NOR(not above, that)
note "Edge event, group $event_group"
set event_low [new_net eco2_edge_event_n]
set event_next [new_net eco2_edge_event_d]
set event_q [new_net eco2_edge_event_q]
drive [take $event_group nand2 "edge event: NAND(quotient_valid, window_edge)" $quotient_valid $window_edge] \
    $event_low "edge event: NAND(quotient_valid, window_edge)"
drive [take $event_group nor2 "edge event: NOR(not above_threshold, NAND)" $not_above $event_low] \
    $event_next "edge event: next state"
take_flop $event_group $event_next $event_q

# Repeaters to the register file
set signal $event_q
set k 0
foreach group $repeaters {
    incr k
    set out [new_net eco2_edge_event_r$k]
    drive [take $group buf "edge event, repeater $k" $signal] $out "edge event, repeater $k"
    set signal $out
}

# EDGE_PEAK, in the group by the register file's flags. Next state INV(AOI21(flag, NAND(write_status,
# access_wdata[3]), event)); read: the NAND3 into ack_rdata[3] takes MUX2(S = NAND(flag, STATUS decode),
# A1 = its old input, A0 = not reading), which reads 1 for the flag in a read of STATUS and the old term otherwise.
note "EDGE_PEAK flag, group $flag_group"
set keep_low [new_net eco2_edge_peak_keep_n]
set flag_next_low [new_net eco2_edge_peak_dn]
set flag_next [new_net eco2_edge_peak_d]
set flag_q [new_net eco2_edge_peak_q]
set select_low [new_net eco2_edge_peak_read_n]
set read_out [new_net eco2_ack_rdata3_term]
drive [take $flag_group aoi21 "hold and set: AOI21(flag, not cleared, edge event)" $flag_q $keep_low $signal] \
    $flag_next_low "next state, inverted"
drive [take $flag_group inv "next state" $flag_next_low] $flag_next "next state"
drive [take $flag_group nand2 "clear: NAND(write_status, access_wdata\[3\])" $write_status $wdata3] \
    $keep_low "clear: NAND(write_status, access_wdata\[3\])"
take_flop $flag_group $flag_next $flag_q
drive [take $flag_group nand2 "read select: NAND(flag, STATUS decode)" $flag_q $status_decode] \
    $select_low "read select: NAND(flag, STATUS decode)"
drive [take $flag_group mux2 "read: MUX2(select, term, not reading)" $select_low $read_bit3 $not_reading] \
    $read_out "read: ack_rdata\[3\] term"
connect [pin $read_nand3 $read_pin] $read_out "ack_rdata\[3\]'s next state"

# Hold of the scan links that the splices made, in the shift mode at the fast corner on wires estimated from the
# placement. A link with less than splice_hold_margin gets its group's delay cell.
set splice_hold_margin 0.15
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement
note "Scan links in the shift mode (fast corner, wires estimated from the placement)"
foreach link $scan_links {
    lassign $link iterm group
    set name [pin_name $iterm]
    set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -corner fast] 0]
    if {$path eq ""} { error "eco: no hold path to $name in the shift mode" }
    set slack [get_property $path slack]
    if {$slack >= $splice_hold_margin} {
        note [format "  %s: hold slack %.3f ns" $name $slack]
        continue
    }
    note [format "  %s: hold slack %.3f ns, under %.2f: the group's delay cell goes before it" $name $slack \
              $splice_hold_margin]
    set delayed [new_net "eco2_scan_delay_g$group"]
    drive [take $group delay "scan link delay" [$iterm getNet]] $delayed "scan link delay"
    connect $iterm $delayed "scan link delay"
}

# Version 0x03: bit 0 of the version field (ID bit 8) moves from its tie-low to its tie-high. The two cells swap
# nets, so that the tie-low keeps an open net as the unused tie-high had, and no cell is left unconnected.
note "Version"
set low_tie [cell {u_regs.u_version.g_bit[0].u_low}]
set high_tie [cell {u_regs.u_version.g_bit[0].u_high}]
set version_net [net_at $low_tie L_LO]
set open_net [net_at $high_tie L_HI]
if {[llength [loads $open_net]] > 0} { error "eco: the version tie-high of bit 0 drives a load already" }
$low_tie setDoNotTouch 0
$version_net setDoNotTouch 0
[pin $low_tie L_LO] disconnect
$low_tie setDoNotTouch 1
touch $version_net "loses [pin_name [pin $low_tie L_LO]]"
connect [pin $high_tie L_HI] $version_net "ID bit 8, version 0x03"
connect [pin $low_tie L_LO] $open_net "the unused tie-low's open net"

# Nets left with no pin go
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        note "Net [plain [$net getName]] has no pin left and goes"
        if {[dict exists $touched [$net getName]]} { dict unset touched [$net getName] }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net setDoNotTouch 0
        odb::dbNet_destroy $net
    }
}

# Outputs
set channel [open $build/eco_nets.txt w]
dict for {name reason} $touched { puts $channel "$name\t$reason" }
close $channel
note "Nets whose pins the change touches: [dict size $touched]"

set channel [open $build/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index clock members
    puts $channel "chain $index clock $clock length [llength $members]"
    foreach member $members { puts $channel "  [string map {[ \\[ ] \\]} $member]" }
}
close $channel
close $log
write_def $build/6_1_edit.def
