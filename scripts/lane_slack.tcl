# Worst setup slack of each lane's accumulator loop at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lanes 16
set lane_pattern $::env(LANE_PATTERN)
set def_file $::env(LANE_DEF)
set spef_file $::env(LANE_SPEF)
set report_file $::env(LANE_REPORT)

foreach input [list $def_file $::env(LANE_SDC)] {
    if {![file exists $input]} {
        puts "FAIL lane slack: $input is missing"
        exit 1
    }
}

# Slow corner views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(DESIGN_MACROS) { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $def_file

# Clocks through the built tree, with the port budgets at the mean arrival
set clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics when there are any, otherwise the placement estimate
if {$spef_file ne "" && [file exists $spef_file]} {
    read_spef $spef_file
    set parasitics "extracted, [file tail $spef_file]"
} elseif {$spef_file ne ""} {
    puts "FAIL lane slack: $spef_file is missing"
    exit 1
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# One loop per lane, from its accumulator bits back to them
set rows {}
set failures {}
set worst_slack ""
set worst_lane ""
for {set lane 0} {$lane < $lanes} {incr lane} {
    set registers [get_cells -quiet [format $lane_pattern $lane]]
    set count [llength $registers]
    if {$count == 0} {
        lappend failures "lane $lane: no register matches [format $lane_pattern $lane]"
        lappend rows [format "%-5d %9d %12s  %s" $lane 0 "-" "no register"]
        continue
    }
    set paths [find_timing_paths -from $registers -to $registers -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        lappend failures "lane $lane: no path among its $count accumulator bits"
        lappend rows [format "%-5d %9d %12s  %s" $lane $count "-" "no path"]
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    lappend rows [format "%-5d %9d %12.3f  %s" $lane $count $slack $endpoint]
    if {$slack < 0} {
        lappend failures [format "lane %d: slack %.3f ns" $lane $slack]
    }
    if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_lane $lane
    }
}

# Table for the report
set clock_period [get_property [get_clocks clk] period]
set out [open $report_file w]
puts $out [format "Accumulator loop setup slack, slow corner 1.08 V 125 C, clk period %.2f ns" $clock_period]
puts $out "Layout [file tail $def_file], parasitics $parasitics, propagated clocks"
puts $out ""
puts $out [format "%-5s %9s %12s  %s" lane registers "slack (ns)" "worst endpoint"]
foreach row $rows {
    puts $out $row
}
close $out
puts [exec cat $report_file]

if {[llength $failures] > 0} {
    foreach failure $failures {
        puts $failure
    }
    puts "FAIL lane slack: [llength $failures] of $lanes lanes fail"
    exit 1
}
puts [format "PASS lane slack: %d lanes, worst %.3f ns in lane %d" $lanes $worst_slack $worst_lane]
