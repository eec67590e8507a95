# Checks of the placed design: constraints, placement, supplies

set stage_input 3_3_place
set sdc_file $::env(CHECK_SDC)
source flow/setup.tcl
set failures {}

# A spare flip-flop drives nothing and is clocked by a gate whose enables come from tie cells, so the timer finds its
# clock stopped. Such pins are the only unclocked register pins allowed; a spare that a change takes is checked.
set block [ord::get_db_block]
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}
proc spare_flop {inst} {
    if {$inst eq "NULL" || [$inst findITerm Q] eq "NULL"} { return 0 }
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && ([llength [$q getITerms]] > 1 || [llength [$q getBTerms]] > 0)} { return 0 }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [set driver [$clock getFirstOutput]] eq "NULL"} { return 0 }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { return 0 }
    return [expr {[tied [$gate findITerm GATE]] && [tied [$gate findITerm SCE]]}]
}

# Every endpoint constrained, no clock or delay missing
set mode [file rootname [file tail $sdc_file]]
check_setup -verbose > $build/check_setup_$mode.rpt
set report [open $build/check_setup_$mode.rpt]
set lines [split [string trim [read $report]] \n]
close $report
set findings {}
set spare_pins 0
set heading ""
set kept {}
foreach line $lines {
    if {[regexp {^\s+(\S+)/CLK$} $line -> name] && [string match "*unclocked register*" $heading]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} { set inst [$block findInst $name] }
        if {[spare_flop $inst]} {
            incr spare_pins
            continue
        }
    } elseif {![string match "  *" $line]} {
        set heading $line
    }
    lappend kept $line
}
foreach line $kept {
    if {[string match "*unclocked register*" $line]} continue
    lappend findings $line
}
if {[llength [lsearch -all -inline -regexp $kept {^\s+\S}]] > 0 || [llength $findings] > 0} {
    puts [join $kept \n]
    lappend failures "constraints: [llength $kept] lines from check_setup"
}
puts "constraints: $spare_pins clock pins of spare flip-flops, whose gates are tied off, left unclocked"

# Legal placement, macros inside the core and apart
if {[catch {check_placement -verbose} message]} { lappend failures "placement: $message" }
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
