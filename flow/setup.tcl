# Libraries, corners and parasitics shared by every stage

source $::env(DESIGN_SETTINGS)
set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

# The macro: its top, its SRAMs, and the path of charlock_cpe's body in its flat names (empty at charlock_cpe)
set design_top $::env(DESIGN_TOP)
set design_prefix $::env(DESIGN_PREFIX)
set design_macros $::env(DESIGN_MACROS)

# An instance's name within charlock_cpe's body, without escapes; cells that the flow adds keep their own names
proc body {name} {
    set name [string map {\\ {}} $name]
    if {$::design_prefix ne "" && [string first $::design_prefix $name] == 0} {
        return [string range $name [string length $::design_prefix] end]
    }
    return $name
}

# Slow and fast corners, macros' views in both. The cells' views are the platform's, which sign-off reads. The
# SRAMs' are the kit's, since the platform's 1P Liberty gives DOUT a capacitance limit of 6.4e-14 pF, which
# would put a buffer on every read data pin.
set liberty [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}[lmap macro $design_macros {
               string cat $kit/sg13g2_sram/lib/ $macro _slow_1p08V_125C.lib }]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib {*}[lmap macro $design_macros {
               string cat $kit/sg13g2_sram/lib/ $macro _fast_1p32V_m55C.lib }]]]

# A view of one corner is written in a session that loads that corner alone
if {![info exists corners]} { set corners [dict keys $liberty] }
define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $liberty $corner] { read_liberty -corner $corner $file }
}

# Design, from the netlist at the floorplan and from the previous stage after it
if {$stage_input eq "netlist"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $design_macros { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_verilog $build/synth.v
    link_design $design_top
} else {
    read_db $build/$stage_input.odb
}
if {![info exists sdc_file]} { set sdc_file $::env(FUNC_SDC) }
read_sdc $sdc_file

# Wire parasitics
source $platform/setRC.tcl

# Nominal extraction of a routed layout as sign-off makes it: OpenRCX in the open timer, on the layout's DEF, with the
# kit's rules and the technology's cut resistances. The layout tool's own extraction read 546 ohms on a long clock net
# where sign-off read 1,035, and slews and clock arrivals at the slow corner 9 to 20% short (R30 trial 32).
proc signoff_extraction {def_file spef_file} {
    set script [file rootname $spef_file]_rcx.tcl
    set channel [open $script w]
    foreach lef [list $::platform/lef/sg13g2_tech.lef $::platform/lef/sg13g2_stdcell.lef \
                     {*}[lmap macro $::design_macros { string cat $::kit/sg13g2_sram/lef/ $macro .lef }]] {
        puts $channel "read_lef $lef"
    }
    puts $channel "read_def $def_file"
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel "extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules"
    puts $channel "write_spef $spef_file"
    close $channel
    if {[catch {exec openroad -no_splash -no_init -threads $::env(FLOW_THREADS) -exit $script \
                    > [file rootname $spef_file]_rcx.log 2>@1} message]} {
        error "extraction of $def_file failed: $message"
    }
    if {![file exists $spef_file]} { error "extraction of $def_file wrote no $spef_file" }
}
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Hold repair keeps a wider margin at the SRAMs, whose data and address pins are the worst hold endpoints after
# extraction (R11). The repair stages give the SRAMs' clock pins the difference as extra hold uncertainty, which
# no written constraint or view carries.
proc sram_hold_uncertainty {} {
    set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
    set pins [lsearch -all -inline -glob [lmap pin $pins { get_full_name $pin }] *_CLK]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] [get_pins $pins]
    puts "hold: [llength $pins] SRAM clock pins repaired to a margin of $::sram_hold_margin ns"
}

# Each lane's accumulator loop is held to the release bar of R19's slack less 0.10 ns, up to 1.12 ns in lanes 5 and
# 14, which the written constraints do not carry: repair sees each lane's accumulator setup checks with extra
# uncertainty, so that it works their carry chains until they keep the lane's target in lane_setup_targets (the bar
# and 0.05 ns) of slack. No view carries it.
proc lane_setup_uncertainty {} {
    set count 0
    for {set lane 0} {$lane < [llength $::lane_setup_targets]} {incr lane} {
        set target [lindex $::lane_setup_targets $lane]
        set pins [get_pins -of_objects [get_cells [format {%su_mac_array.g_lane[%d].u_lane.accumulator*} $::design_prefix $lane]] \
            -filter "direction == input"]
        set pins [lsearch -all -inline -glob [lmap pin $pins { get_full_name $pin }] */CLK]
        if {![llength $pins]} { error "setup: no accumulator registers found in lane $lane" }
        set_clock_uncertainty -setup [expr {$::setup_uncertainty + max(0.0, $target - $::setup_margin)}] [get_pins $pins]
        incr count [llength $pins]
    }
    puts "setup: $count accumulator clock pins repaired to their lane's slack target"
}

# The result port's ready input reaches the output stage's handshake registers and line_sync's register within the
# same cycle. Repair is given a budget tighter by ready_margin than the written one, so that the hand-off views leave
# the chip that margin beyond the block's share. On the written budget alone the views left 0.58 to 0.69 ns (R23),
# with line_sync's register 765 um from the output stage on an unbuffered wire that the placement estimate took for
# fast. The closing repair on the extracted wiring applies it too. The views are written from the constraints as
# they stand.
proc tighten_result_ready {} {
    set_input_delay {*}[at_mean_arrival clk] -max [expr {3.83 + $::ready_margin}] [get_ports m_axis_tready]
}

# Hold at the input registers read 16 ps thinner at sign-off than on the flow's own extraction (0.035 ns at
# s_axis_tuser's register in R23). The closing repair takes the inputs' earliest arrival input_hold_margin sooner
# than written, so that it repairs them on the extracted wiring.
proc tighten_input_hold {} {
    set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::input_hold_margin}] $core_inputs
    set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$::input_hold_margin}] $apb_inputs
}

# Spare groups among the control logic. The group centres are chosen by farthest-point selection over the control
# units' cells as placed, and refined a few rounds to the middle of the cells nearest to each, which keeps down the
# largest distance from a control cell to its nearest group. A group's cells start at its centre and are spread by
# legal placement. Returns the spare groups' cells by group.
proc nearest {centres x y} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# A greedy cover of the occupied grid squares by discs of the given radius (in squares) around occupied squares, each
# disc placed for the first uncovered square in a sweep from the given side; empty if the groups do not suffice
proc spare_cover {counts groups radius sweep} {
    set keys [dict keys $counts]
    set reach [expr {int(ceil($radius))}]
    set limit [expr {$radius ** 2}]
    set uncovered [dict create]
    foreach key $keys { dict set uncovered $key 1 }
    set order [dict get {west {0 1 -increasing} south {1 0 -increasing} east {0 1 -decreasing} north {1 0 -decreasing}} $sweep]
    lassign $order major minor direction
    set chosen {}
    while {[dict size $uncovered] && [llength $chosen] < $groups} {
        set first [lindex [lsort -integer $direction -index $major [lsort -integer -index $minor [dict keys $uncovered]]] 0]
        lassign $first fx fy
        set best ""
        set best_count -1
        foreach key $keys {
            lassign $key kx ky
            if {($kx - $fx) ** 2 + ($ky - $fy) ** 2 > $limit} continue
            set count 0
            for {set dx -$reach} {$dx <= $reach} {incr dx} {
                for {set dy -$reach} {$dy <= $reach} {incr dy} {
                    if {$dx * $dx + $dy * $dy > $limit} continue
                    set other [list [expr {$kx + $dx}] [expr {$ky + $dy}]]
                    if {[dict exists $uncovered $other]} { incr count [dict get $counts $other] }
                }
            }
            if {$count > $best_count} {
                set best $key
                set best_count $count
            }
        }
        lappend chosen $best
        lassign $best kx ky
        for {set dx -$reach} {$dx <= $reach} {incr dx} {
            for {set dy -$reach} {$dy <= $reach} {incr dy} {
                if {$dx * $dx + $dy * $dy > $limit} continue
                dict unset uncovered [list [expr {$kx + $dx}] [expr {$ky + $dy}]]
            }
        }
    }
    if {[dict size $uncovered]} { return {} }
    return $chosen
}

proc place_spare_groups {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set control_units {u_regs u_sequencer u_input u_peak u_output u_line_stats}
    set control {}
    foreach inst [$block getInsts] {
        if {[lindex [split [body [$inst getName]] .] 0] ni $control_units} continue
        lassign [$inst getLocation] x y

        # The tree builder moves a clock gate to the middle of its registers, so a gate counts there
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
                incr count
            }
            if {$count} {
                set x [expr {$sum_x / $count}]
                set y [expr {$sum_y / $count}]
            }
        }
        lappend control [list $x $y]
    }
    set spare_groups [dict create]
    foreach inst [$block getInsts] {
        set name [body [$inst getName]]
        if {[regexp {^g_spare\[(\d+)\]\.u_group\.} $name -> index]} { dict lappend spare_groups $index $inst }
    }
    # Centres by a greedy cover on a grid of the control cells: each centre covers the first grid square not yet
    # covered in a sweep across the die, and is the occupied square within the radius of it whose disc holds the
    # most control cells not yet covered. For each sweep (from each side) the smallest radius at which the groups
    # cover every cell is taken, and the sweep whose centres lie nearest the farthest cell wins. The farthest-first
    # centres of release 1.6 left 248 um once a centre that fell into a partial blockage was legalized out of it (R34
    # trial 4), and those centres moved onto control cells 261 um (R34, first closing attempt). A square's centre is
    # the mean of its cells, which stand where cells may.
    set square [expr {20.0 * $dbu}]
    set counts [dict create]
    set sums [dict create]
    foreach point $control {
        lassign $point x y
        set key [list [expr {int($x / $square)}] [expr {int($y / $square)}]]
        dict incr counts $key
        if {[dict exists $sums $key]} {
            lassign [dict get $sums $key] sx sy
        } else {
            set sx 0
            set sy 0
        }
        dict set sums $key [list [expr {$sx + $x}] [expr {$sy + $y}]]
    }
    set groups [dict size $spare_groups]
    set best_worst inf
    set centres {}
    foreach sweep {west south east north} {
        foreach radius {170 180 190 200 210 220 240 260} {
            set chosen [spare_cover $counts $groups [expr {$radius * $dbu / $square}] $sweep]
            if {[llength $chosen]} break
        }
        set candidate {}
        foreach key $chosen {
            lassign [dict get $sums $key] sx sy
            set count [dict get $counts $key]
            lappend candidate [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
        }
        if {![llength $candidate]} continue
        set worst 0.0
        foreach point $control { set worst [expr {max($worst, [lindex [nearest $candidate {*}$point] 1])}] }
        puts [format "spare groups: sweep from the %s, radius %d um, farthest cell %.1f um" $sweep $radius \
            [expr {$worst / $dbu}]]
        if {$worst < $best_worst} {
            set best_worst $worst
            set centres $candidate
        }
    }
    while {[llength $centres] < $groups} { lappend centres [lindex $centres end] }

    # Refinement: each centre to the middle of the box of the cells nearest it, a few rounds, then onto the control
    # cell nearest that middle; kept where the farthest cell comes nearer
    set refined $centres
    for {set round 0} {$round < 8} {incr round} {
        set boxes [dict create]
        foreach point $control {
            lassign $point x y
            set index [lindex [nearest $refined $x $y] 0]
            if {![dict exists $boxes $index]} { dict set boxes $index [list $x $y $x $y] }
            lassign [dict get $boxes $index] x0 y0 x1 y1
            dict set boxes $index [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        dict for {index box} $boxes {
            lassign $box x0 y0 x1 y1
            lset refined $index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    set index 0
    foreach centre $refined {
        lassign [lindex $control 0] bx by
        set best_distance inf
        foreach point $control {
            set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
            if {$distance < $best_distance} {
                lassign $point bx by
                set best_distance $distance
            }
        }
        lset refined $index [list $bx $by]
        incr index
    }
    set worst 0.0
    foreach point $control { set worst [expr {max($worst, [lindex [nearest $refined {*}$point] 1])}] }
    puts [format "spare groups: refined, farthest cell %.1f um" [expr {$worst / $dbu}]]
    if {$worst < $best_worst} { set centres $refined }
    set worst 0.0
    foreach point $control { set worst [expr {max($worst, [lindex [nearest $centres {*}$point] 1])}] }
    set centres [lsort -integer -index 0 $centres]
    set index 0
    foreach centre $centres {
        lassign $centre x y
        set members [dict get $spare_groups $index]
        set column 0
        foreach inst $members {
            $inst setLocation [expr {$x + ($column % 6) * 3 * $dbu}] [expr {$y + ($column / 6) * 4 * $dbu}]
            $inst setPlacementStatus PLACED
            incr column
        }
        puts [format "spare group %d: %d cells at %.1f %.1f um" $index [llength $members] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]]
        incr index
    }
    puts [format "spare groups: largest distance from a control cell to a group centre %.1f um" [expr {$worst / $dbu}]]
    return $spare_groups
}

# The root of a clock net: the net above its chain of buffers
proc tree_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return $net
}

# Balance of the clk tree's branches, on the placement estimate after the tree (flow/cts.tcl) or on the extracted
# wiring of the routed layout (flow/eco.tcl). A functional gate whose flops arrive more than clock_branch_window from
# the median flop moves its clock pin to the net of the ungated tree that brings the whole branch within the window
# nearest the median, among those with a pin within clock_branch_reach and room under the fanout limit. Where no net
# does, one whose flops all arrive more than the window before the median takes a delay ahead of its clock pin, and
# so does an ungated leaf of flops alone, where its latest flop stays within the window after clock_delay_step and
# none of its registers takes a port.
proc branch_flops {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach load [$current getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master]} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}
# The clock pins of the flops that clk reaches through buffers and functional gates; the spare groups' flops, whose
# gates never open, are left out
proc clk_flop_pins {} {
    set block [ord::get_db_block]
    set found {}
    set nets [list [[$block findBTerm clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach load [$current getITerms] {
            if {[$load isOutputSignal]} continue
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {$master eq "sg13g2_slgcp_1" && ![string match g_spare* [body [$inst getName]]]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$load getMTerm] getName] eq "CLK" && [string match sg13g2_*df* $master] && \
                      ![string match g_spare* [body [$inst getName]]]} {
                lappend found [get_pins [$inst getName]/CLK]
            }
        }
    }
    return $found
}

# Spread of the clk flops' arrival on the parasitics loaded: earliest, latest and median, in ns
proc clk_flop_spread {} {
    set values [pin_arrivals [clk_flop_pins]]
    return [list [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}

# Whether a flop clock pin's register takes a port: its data from an input port or its port buffer, or its output to
# an output port or its port buffer. These registers are clocked where the port budgets want them, and a delay ahead
# of them costs the budget (R30: a delayed leaf of input registers took hold buffers at the fast corner and setup at
# the slow one).
proc port_register {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    foreach name {D Q} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            if {[regexp {^(input|output)\d+$} [[$other getInst] getName]]} { return 1 }
        }
    }
    return 0
}

proc pin_arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} { lappend values $value }
    }
    return [lsort -real $values]
}
# With moves 0 no clock pin moves: only the delays are taken, whose effect the placement of a buffer beside the pin
# bounds, where a move's new wire is not judged (a later round of the routed stage's balance)
proc balance_gated_branches {parasitics {moves 1}} {
    set block [ord::get_db_block]
    if {$parasitics eq "placement"} { estimate_parasitics -placement }
    set gates {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        if {[string match g_spare* [body [$inst getName]]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {[tree_root $clock_net] ne [[$block findBTerm clk] getNet]} continue
        set values [pin_arrivals [branch_flops [[$inst findITerm GCLK] getNet]]]
        if {![llength $values]} continue
        lappend gates [list $inst [lindex $values 0] [lindex $values end]]
    }
    set all [pin_arrivals [clk_flop_pins]]
    set median [lindex $all [expr {[llength $all] / 2}]]
    puts [format "clock: flops arrive %.3f to %.3f ns, median %.3f, before balancing the gated branches" \
        [lindex $all 0] [lindex $all end] $median]
    # Nets of the ungated clk tree that a gate's clock pin may move to, with the arrival at their driver: those of
    # buffers of size 4 and up, which drive a wire to a gate within reach at a sharp edge
    set candidates {}
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
        if {[tree_root $net] ne [[$block findBTerm clk] getNet]} continue
        set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        set loads [llength [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]]
        lappend candidates [list $net $arrival $loads]
    }
    set dbu [$block getDbUnitsPerMicron]
    set raised 0
    set delayed 0
    foreach item $gates {
        lassign $item inst low high
        if {$high <= $median + $::clock_branch_window && $low >= $median - $::clock_branch_window} continue
        # The pin that moves: the gate's clock pin, or on the routed layout the input of the buffers that feed the gate
        # alone (a repeater that the routed stage put on its clock wire), so that they move with it
        set clock_pin [$inst findITerm CLK]
        set mover $inst
        while {$parasitics ne "placement"} {
            set feed [$clock_pin getNet]
            set feed_loads [lmap load [$feed getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
            set feed_driver [$feed getFirstOutput]
            if {[llength $feed_loads] != 1 || $feed_driver eq "NULL" || \
                ![string match sg13g2_buf_* [[[$feed_driver getInst] getMaster] getName]]} break
            set mover [$feed_driver getInst]
            set clock_pin [$mover findITerm A]
        }
        set net [$clock_pin getNet]
        set pin_arrival [get_property [get_pins [$mover getName]/[[$clock_pin getMTerm] getName]] arrival_max_rise]
        lassign [$mover getLocation] gate_x gate_y
        # The net whose arrival puts the branch nearest the median with all of it within the window, among those
        # that have room under the fanout limit and a pin within reach
        set best -1
        set best_cost inf
        for {set i 0} {$moves && $i < [llength $candidates]} {incr i} {
            lassign [lindex $candidates $i] candidate arrival loads
            if {$candidate eq $net || $loads >= $::clock_cluster_size} continue
            set shift [expr {$pin_arrival - $arrival}]
            set new_low [expr {$low - $shift}]
            set new_high [expr {$high - $shift}]
            if {$new_low < $median - $::clock_branch_window || $new_high > $median + $::clock_branch_window} continue
            set cost [expr {abs(($new_low + $new_high) / 2.0 - $median)}]
            if {$cost >= $best_cost} continue
            set nearest inf
            foreach pin [$candidate getITerms] {
                lassign [[$pin getInst] getLocation] pin_x pin_y
                set nearest [expr {min($nearest, abs($gate_x - $pin_x) + abs($gate_y - $pin_y))}]
            }
            if {$nearest > $::clock_branch_reach * $dbu} continue
            set best $i
            set best_cost $cost
        }
        # With clock_raise_into_range set, a branch that arrives late and that no net brings within the window may
        # move to the net that brings its latest flop nearest the median while its earliest stays no sooner than the
        # block's earliest flop, which narrows the spread though the branch stays outside the window
        if {$moves && $best < 0 && $high > $median + $::clock_branch_window && [info exists ::clock_raise_into_range] && \
                $::clock_raise_into_range} {
            for {set i 0} {$i < [llength $candidates]} {incr i} {
                lassign [lindex $candidates $i] candidate arrival loads
                if {$candidate eq $net || $loads >= $::clock_cluster_size} continue
                set shift [expr {$pin_arrival - $arrival}]
                set new_low [expr {$low - $shift}]
                set new_high [expr {$high - $shift}]
                if {$shift <= 0 || $new_low < [lindex $all 0] || $new_high >= $high} continue
                set cost [expr {abs($new_high - $median)}]
                if {$cost >= $best_cost} continue
                set nearest inf
                foreach pin [$candidate getITerms] {
                    lassign [[$pin getInst] getLocation] pin_x pin_y
                    set nearest [expr {min($nearest, abs($gate_x - $pin_x) + abs($gate_y - $pin_y))}]
                }
                if {$nearest > $::clock_branch_reach * $dbu} continue
                set best $i
                set best_cost $cost
            }
        }
        if {$best >= 0} {
            lassign [lindex $candidates $best] candidate arrival loads
            lset candidates $best 2 [expr {$loads + 1}]
            set driver [$net getFirstOutput]
            $clock_pin disconnect
            $clock_pin connect $candidate
            puts [format "clock: %s's flops arrive %.3f to %.3f ns, so its clock pin moves from %s to %s, %+.3f ns" \
                [$inst getName] $low $high [$net getName] [$candidate getName] [expr {$arrival - $pin_arrival}]]
            incr raised
            if {[llength [$net getITerms]] == 1 && $driver ne "NULL"} {
                puts "clock: [[$driver getInst] getName] drives nothing and is removed"
                # a removed net stays out of the later gates' candidates (it crashed trial 5 of R40)
                for {set i 0} {$i < [llength $candidates]} {incr i} {
                    if {[lindex $candidates $i 0] eq $net} { lset candidates $i 2 $::clock_cluster_size }
                }
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $net
            }
        } elseif {$low < $median - $::clock_branch_window && $high + $::clock_delay_step <= $median + $::clock_branch_window && \
                  ![llength [lsearch -all -inline -not [lmap pin [branch_flops [[$inst findITerm GCLK] getNet]] { port_register $pin }] 0]]} {
            set name [string map {. _ [ _ ] _ \\ {}} [$inst getName]]_delay
            insert_buffer -buffer_cell $::sum_gate_delay -load_pins [get_pins [$inst getName]/CLK] \
                -buffer_name $name -net_name ${name}_clk
            puts [format "clock: %s's flops arrive from %.3f ns, so its clock pin takes a delay" [$inst getName] $low]
            incr delayed
        } else {
            puts [format "clock: %s's flops arrive %.3f to %.3f ns, and no move keeps them within the window" \
                [$inst getName] $low $high]
        }
    }
    # Ungated leaves of flops alone whose flops all arrive more than the window before the median take the same delay
    # ahead of their buffer. (Moving late leaves a level up, one at a time on timing that each move changes, made the
    # spread worse in R30.)
    set early 0
    foreach net [$block getNets] {
        if {![string match clknet_leaf_* [$net getName]]} continue
        set root [tree_root $net]
        set gated 0
        if {[set root_driver [$root getFirstOutput]] ne "NULL"} {
            set gate [$root_driver getInst]
            if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match g_spare* [body [$gate getName]]]} continue
            set root [tree_root [[$gate findITerm CLK] getNet]]
            set gated 1
        }
        if {$root ne [[$block findBTerm clk] getNet]} continue
        # Only a leaf whose loads are all flops: a delay ahead of one that feeds buffers or gates would move their
        # branches too
        set pure 1
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {[[$load getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
                set pure 0
            }
        }
        if {!$pure} continue
        set leaf_flops [branch_flops $net]
        if {[llength [lsearch -all -inline -not [lmap pin $leaf_flops { port_register $pin }] 0]]} continue
        set values [pin_arrivals $leaf_flops]
        if {![llength $values]} continue
        set buffer [[$net getFirstOutput] getInst]
        if {$gated || [lindex $values 0] >= $median - $::clock_branch_window} continue
        if {[lindex $values end] + $::clock_delay_step > $median + $::clock_branch_window} continue
        set name [$buffer getName]_delay
        insert_buffer -buffer_cell $::sum_gate_delay -load_pins [get_pins [$buffer getName]/A] \
            -buffer_name $name -net_name ${name}_clk
        puts [format "clock: %s's flops arrive from %.3f ns, so its buffer takes a delay" [$net getName] [lindex $values 0]]
        incr early
    }
    puts "clock: $raised gated branches moved to another net, $delayed delayed, $early ungated leaves delayed"
}

# Clock slews on the extracted wiring of the routed layout (flow/eco.tcl). Sign-off's extraction read about 9% more
# slew than the flow's on the clock nets, and the placement estimate that the tree stage sized the buffers on read
# a 744 um net of the largest buffer 0.115 ns where sign-off found 0.139 ns (R30 trial 32). Each net of the clk and
# pclk trees whose worst load slew is over clock_extracted_aim takes the next size of its buffer, within the rule
# for buffers that a gate drives. On a net of the largest buffer, a load over the aim moves to the nearest other net
# of the same clock and gating, with room, that arrives at most clock_slew_earlier sooner or clock_slew_later later,
# and where none does, a sink takes a repeater halfway; the balance that follows evens out the rest. Returns the count
# of nets changed.
proc repair_clock_slews {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set nets {}
    set clock_of [dict create]
    foreach clock {clk pclk} {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            lappend nets $current
            dict set clock_of $current $clock
            foreach load [$current getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    lappend queue [[$inst getFirstOutput] getNet]
                } elseif {$master eq "sg13g2_slgcp_1" && ![string match g_spare* [body [$inst getName]]]} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }
    set changed 0
    foreach net $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} continue
        set worst 0.0
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            lappend loads $load
            set slew [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] slew_max]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
        if {$worst <= $::clock_extracted_aim} continue
        set largest [lindex $::clock_buffers end]
        set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
        set cap $largest
        if {$input_driver ne "NULL" && [[[$input_driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
            set cap $::clock_gate_buffer
        }
        if {[lsearch $::clock_buffers $master] < [lsearch $::clock_buffers $cap]} {
            set next [lindex $::clock_buffers [expr {[lsearch $::clock_buffers $master] + 1}]]
            replace_cell [get_cells [$inst getName]] $next
            puts [format "clock: %s's loads see %.3f ns, so %s becomes %s" [$net getName] $worst [$inst getName] $next]
            incr changed
            continue
        }
        # A load over the aim moves to the nearest other net of the tree that arrives about when this one does
        set net_arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set moved 0
        foreach load $loads {
            set pin_name [[$load getInst] getName]/[[$load getMTerm] getName]
            set slew [get_property [get_pins $pin_name] slew_max]
            if {![string is double -strict $slew] || $slew <= $::clock_extracted_aim} continue
            lassign [[$load getInst] getLocation] lx ly
            set best NULL
            set best_distance [expr {$::clock_branch_reach * $dbu}]
            set root [tree_root $net]
            foreach other $nets {
                # Only a net behind the same gate, or behind none, of the same clock: a clock pin keeps its gating
                if {$other eq $net || [dict get $clock_of $other] ne [dict get $clock_of $net] || [tree_root $other] ne $root} continue
                set other_driver [$other getFirstOutput]
                if {$other_driver eq "NULL" || [[[$other_driver getInst] getMaster] getName] ni {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} continue
                set other_arrival [get_property [get_pins [[$other_driver getInst] getName]/[[$other_driver getMTerm] getName]] arrival_max_rise]
                if {![string is double -strict $other_arrival] || $other_arrival > $net_arrival + $::clock_slew_later || \
                    $other_arrival < $net_arrival - $::clock_slew_earlier} continue
                set other_loads [lmap item [$other getITerms] { expr {[$item isOutputSignal] ? [continue] : $item} }]
                if {[llength $other_loads] >= $::clock_cluster_size} continue
                foreach item [$other getITerms] {
                    lassign [[$item getInst] getLocation] ox oy
                    set distance [expr {abs($ox - $lx) + abs($oy - $ly)}]
                    if {$distance < $best_distance} {
                        set best $other
                        set best_distance $distance
                    }
                }
            }
            if {$best eq "NULL"} {
                # No net nearby arrives in time: a sink at the end of a long wire of the largest buffer takes a
                # repeater of that size halfway, and the balance that follows moves the two together. A buffer load
                # takes none: repeaters ahead of the tree's own buffers spread the flops' arrivals over 0.57 ns and
                # cost 0.08 ns of setup (R36, second closing attempt).
                if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} continue
                lassign [$inst getLocation] x y
                set name [string map {. _ [ _ ] _ \\ {}} [[$load getInst] getName]]_repeat
                insert_buffer -buffer_cell $largest -load_pins [get_pins $pin_name] \
                    -location [list [expr {($x + $lx) / 2.0 / $dbu}] [expr {($y + $ly) / 2.0 / $dbu}]] \
                    -buffer_name $name -net_name clknet_${name}
                puts [format "clock: %s sees %.3f ns on %s and takes a repeater halfway" $pin_name $slew [$net getName]]
                incr moved
                continue
            }
            $load disconnect
            $load connect $best
            puts [format "clock: %s sees %.3f ns on %s and moves to %s, %.0f um away" $pin_name $slew [$net getName] \
                [$best getName] [expr {$best_distance / double($dbu)}]]
            incr moved
        }
        if {$moved} { incr changed }
    }
    return $changed
}

# The worst slew at any load of the clk and pclk trees, on the parasitics loaded
# Slew at every pin of both trees, as {pin slew} pairs, on the parasitics loaded
proc clock_tree_slews {} {
    set block [ord::get_db_block]
    set result {}
    foreach clock {clk pclk} {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach load [$current getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match g_spare* [body [$inst getName]]]} continue
                set name [$inst getName]/[[$load getMTerm] getName]
                set slew [get_property [get_pins $name] slew_max]
                if {[string is double -strict $slew]} { lappend result $name $slew }
                if {[string match sg13g2_buf_* $master]} {
                    lappend queue [[$inst getFirstOutput] getNet]
                } elseif {$master eq "sg13g2_slgcp_1"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }
    return $result
}

# The tree's slews on the placement estimate against the extraction: each pin's ratio, over the pins in the file
# that the tree stage wrote, at the slow corner
proc clock_estimate_error {file} {
    if {![file exists $file]} { puts "clock: no estimate file $file"; return }
    set estimate [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} { dict set estimate [lindex $line 0] [lindex $line 1] }
    close $channel
    set ratios {}
    set worst_pin ""
    foreach {name slew} [clock_tree_slews] {
        if {![dict exists $estimate $name] || [dict get $estimate $name] < 0.02} continue
        set ratio [expr {$slew / [dict get $estimate $name]}]
        lappend ratios $ratio
        if {$slew > 0.1 && ($worst_pin eq "" || $ratio > [lindex $worst_pin 1])} { set worst_pin [list $name $ratio $slew] }
    }
    if {![llength $ratios]} { puts "clock: no tree pin in $file matched"; return }
    set ratios [lsort -real $ratios]
    set n [llength $ratios]
    puts [format "clock: extracted slew over the placement estimate at %d tree pins: median %.3f, 90%% %.3f, 99%% %.3f, largest %.3f" \
        $n [lindex $ratios [expr {$n / 2}]] [lindex $ratios [expr {$n * 9 / 10}]] [lindex $ratios [expr {$n * 99 / 100}]] \
        [lindex $ratios end]]
    if {$worst_pin ne ""} { puts [format "clock: largest ratio over 0.1 ns: %s, %.3f, %.3f ns" {*}$worst_pin] }
}

proc clock_tree_worst_slew {} {
    set block [ord::get_db_block]
    set worst 0.0
    foreach clock {clk pclk} {
        set queue [list [[$block findBTerm $clock] getNet]]
        while {[llength $queue]} {
            set queue [lassign $queue current]
            foreach load [$current getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match g_spare* [body [$inst getName]]]} continue
                set slew [get_property [get_pins [$inst getName]/[[$load getMTerm] getName]] slew_max]
                if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
                if {[string match sg13g2_buf_* $master]} {
                    lappend queue [[$inst getFirstOutput] getNet]
                } elseif {$master eq "sg13g2_slgcp_1"} {
                    lappend queue [[$inst findITerm GCLK] getNet]
                }
            }
        }
    }
    return $worst
}


# Each input port drives one buffer (or a delay cell that hold repair made of it), so that the chip's driver sees one
# buffer's input at every pin, as sign-off's electrical check wants. A repair may take that buffer away: in R49 trial
# 3 one left presetn on the reset synchronizer's flops and a new buffer, and another made m_axis_tready's an inverter.
# Such a port gets a buffer at its pin again, which takes every load of the port's net.
proc restore_port_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set restored 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {$name in {clk pclk}} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getName] ne $::antenna_diode} { lappend loads $load }
        }
        if {![llength $loads]} continue
        set first [[[lindex $loads 0] getInst] getMaster]
        if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [$first getName]]} continue
        lassign [[lindex [$bterm getBPins] 0] getBoxes] box
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set buffer [string map {[ _ ] _} $name]_port_restored
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] -buffer_name $buffer \
            -net_name ${buffer}_net
        puts "port buffers: $name drives [llength $loads] loads and gets a buffer at its pin again"
        incr restored
    }
    return $restored
}

# Observe points (flow/observe_points.tcl): each XOR input that observes an SRAM pin moves onto the net that now
# drives that pin, since a repair that buffers or delays the net leaves the XOR input ahead of the new cells, which
# the patterns then cannot see (R40 trials 1 and 2). A buffer left driving nothing but the moved input goes. With
# count_only, the inputs that would move are counted and nothing changes. Returns the count.
proc observe_retap {{count_only 0}} {
    set block [ord::get_db_block]
    set moved 0
    set channel [open $::build/observe_taps.txt r]
    while {[gets $channel line] >= 0} {
        lassign $line gate_name input macro_name macro_pin
        set xor_pin [[$block findInst $gate_name] findITerm $input]
        set pin_net [[[$block findInst $macro_name] findITerm $macro_pin] getNet]
        set old [$xor_pin getNet]
        if {$old eq $pin_net} continue
        incr moved
        if {$count_only} continue
        $xor_pin disconnect
        $xor_pin connect $pin_net
        while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            set cell [[lindex [$old getITerms] 0] getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
            set upstream [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $old
            set old $upstream
        }
    }
    close $channel
    if {!$count_only} { puts "observe points: $moved XOR inputs moved onto their SRAM pins' nets" }
    return $moved
}
