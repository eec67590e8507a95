# Checks of the placed design: constraints, placement, supplies

set stage_input 3_3_place
set sdc_file $::env(CHECK_SDC)
source flow/setup.tcl
set failures {}

# Every endpoint constrained, no clock or delay missing
set mode [file rootname [file tail $sdc_file]]
check_setup -verbose > $build/check_setup_$mode.rpt
set report [open $build/check_setup_$mode.rpt]
set findings [string trim [read $report]]
close $report
if {$findings ne ""} {
    puts $findings
    lappend failures "constraints: [llength [split $findings \n]] lines from check_setup"
}

# Legal placement, macros inside the core and apart
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 5 || $y % 5} { lappend failures "macro [$inst getName] is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend failures "macro [$inst getName] is not fixed" }
    foreach other $macros {
        if {$other eq $inst} break
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# Every supply pin on its net, and each supply net a connected grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "grid $net: $message" }
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    error "[llength $failures] checks failed"
}
puts "checks passed in mode $mode"
