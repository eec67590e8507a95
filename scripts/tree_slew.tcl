# Slew on the clock trees of a stage's database at the slow corner, for judging a tree before routing: each level's
# buffers with their drive, fanout, net length and the worst slew at their loads, and every tree pin over the bar.
# A report, not a check (the check is scripts/clock_tree.tcl on the sign-off extraction).
# Environment: FLOW_BUILD, TREE_STAGE (a database of the flow, say 4_1_cts), TREE_PARASITICS (placement or
# global_routing, or a SPEF file of the slow corner), TREE_MAX_SLEW (ns).

set stage_input $::env(TREE_STAGE)
set corners slow
source flow/setup.tcl
set bar $::env(TREE_MAX_SLEW)
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[file exists $::env(TREE_PARASITICS)]} {
    read_spef $::env(TREE_PARASITICS)
} elseif {$::env(TREE_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc slew {iterm} {
    set value [get_property [get_pins [pin_name $iterm]] slew_max]
    return [expr {[string is double -strict $value] ? $value : 0.0}]
}
proc net_length {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return 0 }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
        [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}

if {[info exists ::env(TREE_DUMP)]} { set ::dump [open $::env(TREE_DUMP) w] }
foreach clock {clk pclk} {
    set nets [list [list [[$block findBTerm $clock] getNet] 0]]
    set over {}
    set pins 0
    set worst 0.0
    set levels [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net level
        set loads [lmap load [$net getITerms] { expr {[$load isOutputSignal] ? [continue] : $load} }]
        set driver [$net getFirstOutput]
        set driver_master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
        set net_worst 0.0
        foreach load $loads {
            incr pins
            set value [slew $load]
            set net_worst [expr {max($net_worst, $value)}]
            set worst [expr {max($worst, $value)}]
            if {$value > $bar} { lappend over [list $value [pin_name $load] $level $driver_master] }
            set inst [$load getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_slgcp_1"} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set out_net [$output getNet]
                    if {[llength [$out_net getITerms]] > 1} { lappend nets [list $out_net [expr {$level + 1}]] }
                }
            }
        }
        dict lappend levels $level [list $driver_master [llength $loads] [net_length $net] $net_worst]
        if {[info exists ::env(TREE_DUMP)]} {
            puts $::dump [format "%s %d %s %d %.1f %.4f" [$net getName] $level $driver_master [llength $loads] [net_length $net] $net_worst]
        }
    }
    puts [format "%s: %d tree pins, worst slew %.3f ns, %d over %.3f ns" $clock $pins $worst [llength $over] $bar]
    foreach level [lsort -integer [dict keys $levels]] {
        set rows [dict get $levels $level]
        set kinds [dict create]
        set fanout 0
        set length 0.0
        set level_worst 0.0
        foreach row $rows {
            lassign $row master count len net_worst
            dict incr kinds $master
            set fanout [expr {max($fanout, $count)}]
            set length [expr {max($length, $len)}]
            set level_worst [expr {max($level_worst, $net_worst)}]
        }
        puts [format "  level %d: %d nets driven by %s; fanout up to %d, net span up to %.0f um, worst load slew %.3f ns" \
            $level [llength $rows] $kinds $fanout $length $level_worst]
    }
    set over [lsort -real -decreasing -index 0 $over]
    foreach row [lrange $over 0 19] {
        lassign $row value name level master
        puts [format "  over: %.3f ns at %s (level %d, driven by %s)" $value $name $level $master]
    }
    set by_driver [dict create]
    foreach row $over { dict incr by_driver "level [lindex $row 2] [lindex $row 3]" }
    dict for {key count} $by_driver { puts "  over by driver: $key: $count pins" }
}
if {[info exists ::env(TREE_DUMP)]} { close $::dump }
