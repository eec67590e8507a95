# Liberty view of one corner read back in a chip-level session and held to the port budgets
# Environment: VIEWS_DIR, VIEW_CORNER (slow or fast), VIEWS_REPORT (folder for the wrapper and the figures)

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set report $::env(VIEWS_REPORT)
set liberty_file $views/$::env(DESIGN_TOP)_$corner.lib
set netlist_file $views/$::env(DESIGN_TOP).v
file mkdir $report
foreach input [list $liberty_file $netlist_file $views/$::env(DESIGN_TOP).lef] {
    if {![file exists $input]} {
        puts "FAIL views-$corner: $input is missing"
        exit 1
    }
}
set failures {}
proc fail {text} { lappend ::failures $text }

# A chip top with one instance of the macro, its ports taken from the netlist's port declarations
set channel [open $netlist_file]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    } elseif {[regexp {^\s*(wire|[a-z]\w+\s+\S+\s*\()} $line] && [llength $names]} {
        break
    }
}
close $channel
set wrapper $report/charlock_chip.v
set channel [open $wrapper w]
puts $channel "module charlock_chip ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $::env(DESIGN_TOP) u_macro ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel

# Views of this corner alone
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_liberty [dict get {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib} $corner]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $views/$::env(DESIGN_TOP).lef
read_liberty $platform/lib/$cell_liberty
read_liberty $liberty_file
read_verilog $wrapper
link_design charlock_chip

# The macro's clock pins are driven straight from the chip's clock ports, and the budgets count from virtual
# clocks of the chip's registers. Figures are first taken with those registers clocked at the macro's clock pin,
# and the insertion delay that the chip's tree balances is added after.
set clocks {clk {7.60 0.255 0.05} pclk {20.0 0.6 0.05}}
dict for {clock figures} $clocks {
    lassign $figures period setup_uncertainty hold_uncertainty
    create_clock -name $clock -period $period [get_ports $clock]
    create_clock -name ${clock}_chip -period $period
    foreach name [list $clock ${clock}_chip] {
        set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
        set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
    }
}
set_propagated_clock [get_clocks {clk pclk}]
set_clock_groups -asynchronous -group {clk clk_chip} -group {pclk pclk_chip}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port groups with the budgets outside the macro, from the specification's timing budgets
set groups {
    {spectrum     input  clk  5.53 {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}}
    {spectrum     output clk  5.53 {s_axis_tready}}
    {results      input  clk  3.83 {m_axis_tready}}
    {results      output clk  3.83 {m_axis_tdata[*] m_axis_tvalid m_axis_tlast line_sync}}
    {APB          input  pclk 8.0  {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}}
    {APB          output pclk 8.0  {apb_prdata[*] apb_pready apb_pslverr}}
}
foreach group $groups {
    lassign $group name direction clock budget ports
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command -clock ${clock}_chip -max $budget [get_ports $ports]
    $command -clock ${clock}_chip -min 0.0 [get_ports $ports]
}

# Insertion delay of each clock pin, rise and fall, from the view's clock tree paths
proc insertion {clock} {
    with_output_to_variable text [list report_clock_latency -clock $clock -include_internal_latency -digits 4]
    set values {}
    foreach {-> early late} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+internal clock latency} $text] {
        lappend values $early $late
    }
    if {[llength $values] != 4} { return {} }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}
set latency {}
foreach clock {clk pclk} {
    set range [insertion $clock]
    if {![llength $range]} {
        fail "no clock tree path on pin $clock"
        set range {0.0 0.0}
    }
    puts [format "| Liberty  | %-22s | %.3f to %.3f ns" "$corner $clock insertion" {*}$range]
    # A chip balanced to another release's views (VIEWS_BALANCE: clock, corner and that release's largest insertion
    # delay, in triples) clocks its registers at that release's balance point instead of this view's
    if {[info exists ::env(VIEWS_BALANCE)] && $::env(VIEWS_BALANCE) ne ""} {
        set found 0
        foreach {balance_clock balance_corner balance_late} $::env(VIEWS_BALANCE) {
            if {$balance_clock ne $clock || $balance_corner ne $corner} continue
            puts [format "| Liberty  | %-22s | chip balanced at %.3f ns, %+.3f ns from this view's %.3f" \
                "$corner $clock balance" $balance_late [expr {$balance_late - [lindex $range 1]}] [lindex $range 1]]
            lset range 1 $balance_late
            set found 1
        }
        if {!$found} { fail "VIEWS_BALANCE gives no balance point for $clock at the $corner corner" }
    }
    dict set latency $clock $range
}

# Worst slack of a group with the chip's registers at the clock pin, in ns
proc worst_slack {direction ports delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path_end [find_timing_paths $option [get_ports $ports] -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [expr {[$path_end slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# The chip's tree is taken to balance each clock pin by the view's largest insertion delay (max_clock_tree_path),
# so that its registers are clocked with the macro's latest ones. Setup is judged at the slow corner and hold at the
# fast one. For inputs, hold is also shown for a tree balanced to the earliest register.
set figures {}
foreach group $groups {
    lassign $group name direction clock budget ports
    lassign [dict get $clocks $clock] period setup_uncertainty hold_uncertainty
    lassign [dict get $latency $clock] early late
    set label "$name [expr {$direction eq {input} ? {in} : {out}}]"
    set setup [worst_slack $direction $ports max]
    set hold [worst_slack $direction $ports min]
    if {$setup eq "" || $hold eq ""} {
        fail "$label: no timing arc"
        continue
    }
    set share [expr {$period - $budget - $setup_uncertainty}]
    set hold_note ""
    if {$direction eq "input"} {
        set setup_arc [expr {$share - $setup}]
        set hold_arc [expr {-$hold - $hold_uncertainty}]
        set setup_balanced [expr {$setup - $late}]
        set hold_balanced [expr {$hold + $late}]
        set hold_note [format ", %.3f at the earliest register" [expr {$hold + $early}]]
        set arcs [format "setup %6.3f, hold %6.3f" $setup_arc $hold_arc]
    } else {
        set output_arc [expr {$share - $setup}]
        set output_early [expr {$hold + $hold_uncertainty}]
        set setup_balanced [expr {$setup + $late}]
        set hold_balanced [expr {$hold - $late}]
        set arcs [format "clock to output %6.3f, early %6.3f" $output_arc $output_early]
        dict set figures $label $output_arc
    }
    # Setup is judged against the block's share at the slow corner; hold at both corners against VIEWS_HOLD_BAR
    set hold_bar [expr {[info exists ::env(VIEWS_HOLD_BAR)] ? $::env(VIEWS_HOLD_BAR) : 0.0}]
    if {$corner eq "slow"} {
        set checked [format "setup slack %6.3f (block share %.3f ns), hold slack %6.3f%s" $setup_balanced $share \
            $hold_balanced $hold_note]
        if {$setup_balanced < 0} { fail "$label: setup misses its share by [format %.3f [expr {-$setup_balanced}]] ns" }
    } else {
        set checked [format "hold slack %6.3f%s, setup slack %6.3f" $hold_balanced $hold_note $setup_balanced]
        if {$hold_balanced < 0} { fail "$label: hold misses by [format %.3f [expr {-$hold_balanced}]] ns" }
    }
    if {$hold_balanced >= 0 && $hold_balanced < $hold_bar} {
        fail "$label: hold margin [format %.3f $hold_balanced] ns under the bar of $hold_bar ns"
    }
    puts [format "| Liberty  | %-22s | %s ns; %s" "$corner $label" $arcs $checked]
}

# The fast view must carry the fast corner's delays, not the slow ones of a session with several corners
set figure_file $report/clock_to_output_$corner.txt
set channel [open $figure_file w]
dict for {label value} $figures { puts $channel [list $label $value] }
dict for {clock range} $latency { puts $channel [list "insertion $clock" [lindex $range 1]] }
close $channel
if {$corner eq "fast"} {
    set slow_file $report/clock_to_output_slow.txt
    if {![file exists $slow_file]} {
        fail "no slow figures in $slow_file to compare with"
    } else {
        set channel [open $slow_file]
        set slow [read $channel]
        close $channel
        set ratios {}
        dict for {clock range} $latency { dict set figures "insertion $clock" [lindex $range 1] }
        dict for {label value} $figures {
            if {![dict exists $slow $label]} {
                fail "$label: no slow figure"
                continue
            }
            set ratio [expr {$value / [dict get $slow $label]}]
            lappend ratios $ratio
            if {$ratio > 0.8} { fail [format "%s: fast %.3f ns against slow %.3f ns, the slow corner's delay" \
                $label $value [dict get $slow $label]] }
        }
        puts [format "| Liberty  | %-22s | clock to output and insertion, fast/slow %.2f to %.2f" "fast against slow" \
            [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
    }
}

foreach text $failures { puts "FAIL views-$corner: $text" }
if {[llength $failures]} { exit 1 }
puts "PASS views-$corner: [file tail $liberty_file] leaves the chip its budget at every port group"
