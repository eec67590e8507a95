# Observe points at the SRAMs' functional inputs, sourced by the scan stage
#
# In capture the test patterns take each SRAM as a black box, so a fault on a cell that drives only SRAM inputs
# reaches no scan flip-flop, and the layout's repair adds buffers on those nets (R35: about 1,700 faults after
# collapsing, blocked). Each SRAM gets one observe flip-flop that captures the parity of its functional input nets,
# the address, write data and enables of each port: a tree of two-input XOR gates, paired by pin position, so that
# one stuck input flips the parity whatever the others hold. The cells carry the SRAM's unit name with an observe_
# prefix; global placement puts them in the SRAM's collar band at its pin edge, so that the repair's buffers on
# these nets come to lie ahead of both loads (flow/global_place.tcl). The flip-flop is clocked straight from the
# clk port net and has no function outside the test modes; the scan stitch takes it into a chain by location.
# Clock pins, the self-test pins, the constant mask and delay pins and the nets of tie cells are left out. Each
# XOR input that takes an SRAM pin's net is listed with its pin, and placement moves it onto the net that drives
# that pin once electrical repair has buffered the nets (flow/place.tcl), so the repair's buffers are observed too.

# A net with no driver, or one behind buffers and inverters from a tie cell
proc constant_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 1 }
        set master [[$driver getInst] getMaster]
        if {[string match sg13g2_tie* [$master getName]]} { return 1 }
        if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} { return 0 }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 0
}

set observe_pins {A_MEN A_WEN A_REN A_ADDR A_DIN B_MEN B_WEN B_REN B_ADDR B_DIN}
set xor_master [$db findMaster sg13g2_xor2_1]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set clock_net [$block findNet clk]
set observe_report [open $build/observe_points.txt w]
set observe_taps [open $build/observe_taps.txt w]
set observe_cells 0

# A template SRAM that reaches under a spectrum SRAM has its pins in two groups, each with its own tree and flip-flop,
# split corner_relief short of the spectrum SRAM's east end. The channel between the two SRAMs carries the template
# SRAM's words east and rises past that end, and with one tree per SRAM the wires from the tree's east half to its
# root crossed there; global routing left 20 to 29 tracks over the capacity in the strap columns at the channel's
# mouth (R40 trials 1 to 5).
set spectrum_east 0
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
        set spectrum_east [expr {max($spectrum_east, [[$inst getBBox] xMax])}]
    }
}
set observe_split [expr {$spectrum_east - round($corner_relief * [$block getDbUnitsPerMicron])}]

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set unit [string map {\\ {}} [regsub {\.u_macro$} [$macro getName] {}]]

    # The functional input nets, each once, in the order of their pins along the edge
    set keyed {}
    set seen [dict create]
    foreach iterm [$macro getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[lsearch -exact $observe_pins [regsub {\[\d+\]$} $pin {}]] < 0} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        if {[constant_net $net]} continue
        dict set seen [$net getName] $pin
        set box [$iterm getBBox]
        lappend keyed [list $net [expr {([$box xMin] + [$box xMax]) / 2}] $pin]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set groups [list $keyed]
    set suffixes [list ""]
    set box [$macro getBBox]
    if {[string match RM_IHPSG13_1P_* [[$macro getMaster] getName]] && [$box xMin] < $observe_split && [$box xMax] > $observe_split} {
        set groups [list [lmap item $keyed { expr {[lindex $item 1] < $observe_split ? $item : [continue]} }] \
                         [lmap item $keyed { expr {[lindex $item 1] >= $observe_split ? $item : [continue]} }]]
        set suffixes [list "" "_east"]
    }

    set count 0
    foreach group $groups suffix $suffixes {
        set level [lmap item $group { lindex $item 0 }]
        set inputs [llength $level]
        set first $count

        # XOR tree, neighbours first
        while {[llength $level] > 1} {
            set next {}
            for {set i 0} {$i + 1 < [llength $level]} {incr i 2} {
                set gate [odb::dbInst_create $block $xor_master "${unit}.observe_xor_$count"]
                set out [odb::dbNet_create $block "${unit}.observe_x$count"]
                foreach input {A B} net [lrange $level $i [expr {$i + 1}]] {
                    [$gate findITerm $input] connect $net
                    if {[dict exists $seen [$net getName]]} {
                        puts $observe_taps [list [$gate getName] $input [$macro getName] [dict get $seen [$net getName]]]
                    }
                }
                [$gate findITerm X] connect $out
                lappend next $out
                incr count
            }
            if {[llength $level] % 2} { lappend next [lindex $level end] }
            set level $next
        }

        # Observe flip-flop, its reset held off by a tie cell
        set flop [odb::dbInst_create $block $flop_master "${unit}.observe${suffix}_q"]
        set tie [odb::dbInst_create $block $tie_master "${unit}.observe${suffix}_tie"]
        set high [odb::dbNet_create $block "${unit}.observe${suffix}_high"]
        set q [odb::dbNet_create $block "${unit}.observe${suffix}_q_net"]
        [$tie findITerm L_HI] connect $high
        [$flop findITerm RESET_B] connect $high
        [$flop findITerm D] connect [lindex $level 0]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm Q] connect $q
        [$flop findITerm SCD] connect $q
        [$flop findITerm SCE] connect $scan_enable
        incr observe_cells [expr {$count - $first + 2}]
        puts $observe_report [format "%s %d nets %d xor2 gates %s.observe%s_q" $unit $inputs [expr {$count - $first}] \
            $unit $suffix]
        puts [format "observe point %s.observe%s_q: %d nets, %d XOR gates" $unit $suffix $inputs [expr {$count - $first}]]
    }
}
close $observe_report
close $observe_taps
puts "observe points: $observe_cells cells"
