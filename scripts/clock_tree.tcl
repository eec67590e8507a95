# Clock tree of one clock (TREE_CLOCK, clk or pclk) on the final layout in one mode (TREE_SDC, the functional or the
# shift constraints) at one corner: arrival spread over the flops, largest insertion delay, the worst slew on the
# tree and the count of tree pins over the bar, and the flops that the mode leaves unclocked. Slew is judged at every
# corner and in every mode; skew and insertion (TREE_MAX_SKEW, TREE_MAX_INSERTION) where TREE_JUDGE_SPREAD is 1.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(TREE_CORNER)
set def_file $::env(TREE_DEF)
set spef_file $::env(TREE_SPEF)
set sdc_file $::env(TREE_SDC)
set max_skew $::env(TREE_MAX_SKEW)
set max_insertion $::env(TREE_MAX_INSERTION)
set max_slew $::env(TREE_MAX_SLEW)
set clock $::env(TREE_CLOCK)
set judge_spread $::env(TREE_JUDGE_SPREAD)

foreach input [list $def_file $spef_file $sdc_file] {
    if {![file exists $input]} {
        puts "FAIL clock tree: $input is missing"
        exit 1
    }
}

# Views of the corner and the layout
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               {*}[lmap macro $::env(DESIGN_MACROS) { string cat $kit/sg13g2_sram/lib/ $macro _slow_1p08V_125C.lib }]] \
    typical [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
               {*}[lmap macro $::env(DESIGN_MACROS) { string cat $kit/sg13g2_sram/lib/ $macro _typ_1p20V_25C.lib }]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               {*}[lmap macro $::env(DESIGN_MACROS) { string cat $kit/sg13g2_sram/lib/ $macro _fast_1p32V_m55C.lib }]]]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
foreach file [dict get $libraries $corner] { read_liberty $file }
read_def $def_file
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# The tree from the clock's port: buffers and inverters pass the clock on, clock gates too, and every other pin it
# reaches is a sink. A spare flop, whose gate has both enables on tie cells and whose output drives nothing, never
# sees an edge and is listed apart; one that a metal-only change takes is counted with the others.
set block [ord::get_db_block]
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set tree_pins {}
set sinks [dict create flop {} spare {} sram {} gate {}]
if {[set port [$block findBTerm $clock]] eq "NULL"} {
    puts "FAIL clock tree: no port $clock"
    exit 1
}
set nets [list [$port getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend tree_pins [pin_name $iterm]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set output [$inst getFirstOutput]
            lappend tree_pins [pin_name $output]
            lappend nets [$output getNet]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            dict lappend sinks gate $iterm
            set output [$inst findITerm GCLK]
            set spare_gate [expr {[tied [$inst findITerm GATE]] && [tied [$inst findITerm SCE]]}]
            if {!$spare_gate} { lappend tree_pins [pin_name $output] }
            foreach load [[$output getNet] getITerms] {
                if {$load eq $output} continue
                set q [[$load getInst] findITerm Q]
                set q_net [expr {$q eq "NULL" ? "NULL" : [$q getNet]}]
                if {$spare_gate && ($q_net eq "NULL" || [llength [$q_net getITerms]] == 1)} {
                    dict lappend sinks spare $load
                }
            }
            if {!$spare_gate} { lappend nets [$output getNet] }
        } elseif {[[$inst getMaster] isBlock]} {
            dict lappend sinks sram $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            dict lappend sinks flop $iterm
        }
    }
}

# Clock arrival and slew at a pin, rise edge
proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}
proc clocked {iterm} {
    set value [arrival $iterm]
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
proc spread {iterms} {
    set low inf
    set high -inf
    foreach iterm $iterms {
        set value [arrival $iterm]
        if {![clocked $iterm]} { continue }
        set low [expr {min($low, $value)}]
        set high [expr {max($high, $value)}]
    }
    return [list $low $high]
}

set failures {}
puts "clock $clock, [file tail $sdc_file], corner $corner, [file tail $def_file], [file tail $spef_file]"
puts "spare  [llength [dict get $sinks spare]] pins behind gates whose enables are tied low, never clocked"
foreach kind {flop sram gate} {
    set members [dict get $sinks $kind]
    if {![llength $members]} continue
    lassign [spread $members] low high
    puts [format "%-6s %5d pins, arrival %.3f to %.3f ns, spread %.3f ns" $kind [llength $members] $low $high \
        [expr {$high - $low}]]
    dict set arrivals $kind [list $low $high]
}
set unclocked {}
foreach kind {flop sram} {
    foreach iterm [dict get $sinks $kind] {
        if {![clocked $iterm]} { lappend unclocked [pin_name $iterm] }
    }
}
if {[llength $unclocked]} {
    puts "unclocked: [llength $unclocked] sinks of the tree get no clock in this mode, first [lindex $unclocked 0]"
    lappend failures "[llength $unclocked] flop and SRAM clock pins unclocked"
}
if {![dict exists $arrivals flop]} {
    puts "FAIL clock tree: no flop found on the $clock tree"
    exit 1
}
lassign [dict get $arrivals flop] low high
set skew [expr {$high - $low}]

# The earliest and latest flops, with the gate above each, if any
proc gate_above {iterm} {
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { return [$inst getName] }
        if {[set input [$inst findITerm A]] eq "NULL"} break
        set net [$input getNet]
    }
    return "-"
}
set timed {}
foreach iterm [dict get $sinks flop] { lappend timed [list [arrival $iterm] $iterm] }
set timed [lsort -real -index 0 $timed]
foreach item [concat [lrange $timed 0 4] [lrange $timed end-4 end]] {
    lassign $item value iterm
    puts [format "  %.3f ns %s (leaf %s, gate %s)" $value [pin_name $iterm] [[$iterm getNet] getName] [gate_above $iterm]]
}
puts [format "skew over the flops %.3f ns, largest insertion delay %.3f ns" $skew $high]

# The timer's own figure, which also counts the clock gates' enable checks and the SRAMs' pins
report_clock_skew -digits 3

# Worst slew on the tree, every pin of the clk tree but behind a spare gate, whose clock never runs
set worst_slew 0.0
set worst_pin ""
set over 0
set dump_rows {}
set unread 0
foreach name [lsort -unique $tree_pins] {
    set pin [get_pins $name]
    set pin_worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            incr unread
            continue
        }
        set pin_worst [expr {max($pin_worst, $value)}]
        if {$value > $worst_slew} {
            set worst_slew $value
            set worst_pin $name
        }
    }
    if {$pin_worst > $max_slew} { incr over }
    lappend dump_rows [list $name $pin_worst]
}
# For a picture (scripts/clock_slew_picture.py): each tree pin's place in um and its worst slew in ns
if {[info exists ::env(TREE_DUMP)] && $::env(TREE_DUMP) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $::env(TREE_DUMP) w]
    foreach row $dump_rows {
        lassign $row name slew
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} { error "clock tree: no instance for pin $name" }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $channel [format "%.1f %.1f %.4f %s" $x $y $slew $name]
    }
    close $channel
}
puts [format "worst slew on the tree %.3f ns at %s, over %d pins; %d pins over %.3f ns" $worst_slew $worst_pin \
    [llength [lsort -unique $tree_pins]] $over $max_slew]
if {$unread} { lappend failures "$unread slews on the tree unread" }

# Clock window: every flop and every SRAM clock pin (functional and self-test, both ports) within the flops'
# insertion window, but for an SRAM pin that the specification plans early for its read path, at most
# TREE_SRAM_LEAD_MAX ahead of the earliest flop, whose read path's slack is given. Each clock gate leads its flops by
# its own branch: its lead and its enable's setup slack are given, and a gate later than its earliest flop fails.
if {[info exists ::env(TREE_WINDOW)] && $::env(TREE_WINDOW)} {
    set lead_max $::env(TREE_SRAM_LEAD_MAX)
    puts [format "window: flops %.3f to %.3f ns; an SRAM's functional clock pin may lead them by up to %.3f ns and a self-test clock pin by up to %.3f ns, as planned" \
        $low $high $lead_max $::env(TREE_BIST_LEAD_MAX)]
    set bist_lead_max $::env(TREE_BIST_LEAD_MAX)
    foreach iterm [dict get $sinks sram] {
        if {![clocked $iterm]} continue
        set value [arrival $iterm]
        set name [pin_name $iterm]
        if {[string match *_BIST_CLK [[$iterm getMTerm] getName]]} {
            # a self-test clock pin stays on the leaf that the tree built for its SRAM, balanced with the flops by the
            # tree stage; the routed stage's balance round then delays the earliest flop leaves, so it may arrive up
            # to TREE_BIST_LEAD_MAX ahead. The slack given is that of the self-test's paths into the port's pins.
            set port [string index [[$iterm getMTerm] getName] 0]
            set inputs [get_pins -quiet [[$iterm getInst] getName]/${port}_BIST_* -filter "direction == input"]
            set inputs [lsearch -all -inline -not -glob [lmap pin $inputs { get_full_name $pin }] *_CLK]
            set paths [expr {[llength $inputs] ? [find_timing_paths -to [get_pins $inputs] -path_delay max -group_path_count 1] : {}}]
            set into_slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
            if {$value > $high} {
                puts [format "  window: %s at %.3f ns, %.3f ns after the latest flop" $name $value [expr {$value - $high}]]
                lappend failures [format "window: %s arrives %.3f ns after the latest flop" $name [expr {$value - $high}]]
            } elseif {$value < $low - $bist_lead_max} {
                puts [format "  window: %s at %.3f ns, %.3f ns ahead of the earliest flop, more than planned" $name $value \
                    [expr {$low - $value}]]
                lappend failures [format "window: %s leads the flops by %.3f ns, over the planned %.3f" $name \
                    [expr {$low - $value}] $bist_lead_max]
            } else {
                puts [format "  window: %s at %.3f ns, %.3f ns from the earliest flop (self-test pin); slack into the port's self-test pins %s" \
                    $name $value [expr {$value - $low}] $into_slack]
            }
            continue
        }
        set paths [find_timing_paths -from [get_pins $name] -path_delay max -group_path_count 1]
        set read_slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        if {$value > $high} {
            puts [format "  window: %s at %.3f ns, %.3f ns after the latest flop" $name $value [expr {$value - $high}]]
            lappend failures [format "window: %s arrives %.3f ns after the latest flop" $name [expr {$value - $high}]]
        } elseif {$value < $low - $lead_max} {
            puts [format "  window: %s at %.3f ns, %.3f ns ahead of the earliest flop, more than planned; read path slack %s" \
                $name $value [expr {$low - $value}] $read_slack]
            lappend failures [format "window: %s leads the flops by %.3f ns, over the planned %.3f" $name \
                [expr {$low - $value}] $lead_max]
        } elseif {$value < $low} {
            puts [format "  window: %s at %.3f ns, planned early by %.3f ns; read path slack %s" $name $value \
                [expr {$low - $value}] $read_slack]
        } else {
            puts [format "  window: %s at %.3f ns, within the flops' window; read path slack %s" $name $value $read_slack]
        }
    }
    lassign [spread [dict get $sinks sram]] sram_low sram_high
    if {[llength [dict get $sinks sram]]} {
        puts [format "window: SRAM clock pins %.3f to %.3f ns, the earliest %.3f ns ahead of the flops" $sram_low \
            $sram_high [expr {$low - $sram_low}]]
    }
    set branch_low [dict create]
    foreach iterm [dict get $sinks flop] {
        if {![clocked $iterm]} continue
        set gate [gate_above $iterm]
        set value [arrival $iterm]
        if {![dict exists $branch_low $gate] || $value < [dict get $branch_low $gate]} { dict set branch_low $gate $value }
    }
    set late_gates 0
    set leads {}
    foreach iterm [dict get $sinks gate] {
        set gate [[$iterm getInst] getName]
        if {![clocked $iterm] || ![dict exists $branch_low $gate]} continue
        set value [arrival $iterm]
        set lead [expr {[dict get $branch_low $gate] - $value}]
        set paths [find_timing_paths -to [get_pins $gate/GATE] -path_delay max -group_path_count 1]
        set enable_slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
        puts [format "  gate: %s at %.3f ns leads its flops by %.3f ns; enable setup slack %s" $gate $value $lead $enable_slack]
        if {$lead <= 0} { incr late_gates }
        lappend leads $lead
    }
    if {[llength $leads]} {
        puts [format "window: %d clock gates lead their flops by %.3f to %.3f ns" [llength $leads] \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    if {$late_gates} { lappend failures "window: $late_gates clock gates arrive after their earliest flop" }
}

if {$judge_spread && $skew > $max_skew} { lappend failures [format "skew %.3f ns over %.3f" $skew $max_skew] }
if {$judge_spread && $high > $max_insertion} {
    lappend failures [format "insertion delay %.3f ns over %.3f" $high $max_insertion]
}
if {$worst_slew > $max_slew} { lappend failures [format "slew %.3f ns at %s over %.3f" $worst_slew $worst_pin $max_slew] }
foreach failure $failures { puts "FAIL clock tree: $failure" }
if {[llength $failures]} { exit 1 }
puts "PASS clock tree: $clock, [file rootname [file tail $sdc_file]] mode, $corner corner within its limits"
