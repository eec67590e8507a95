# Scan stitching by location after the first global placement: seven chains on clk and one on pclk

set stage_input 3_1_global_place
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}

# A clock pin fed by a clock gate
proc behind_gate {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1"}]
}

# A spare flip-flop drives nothing and is clocked by a gate whose enables come from tie cells. Spares stay out of
# the chains, and one that a metal-only change takes is found as any other flip-flop.
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}
proc spare_flop {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && ([llength [$q getITerms]] > 1 || [llength [$q getBTerms]] > 0)} { return 0 }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [set driver [$clock getFirstOutput]] eq "NULL"} { return 0 }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { return 0 }
    return [expr {[tied [$gate findITerm GATE]] && [tied [$gate findITerm SCE]]}]
}

# Scan flip-flops by clock
set flops [dict create clk {} pclk {}]
set domain [dict create]
set spares 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    if {[spare_flop $inst]} {
        incr spares
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} { error "[$inst getName] is clocked from '$clock', which has no chain" }
    dict lappend flops $clock $inst
    dict set domain [$inst getName] $clock
}

# A synchronizer's first stage is named as the wrappers name it, or takes D straight from a flip-flop of the other
# clock, a port or a tie cell. It goes into the chain right before the flip-flop of its own clock that it feeds, so
# that it never ends a chain or feeds another one. A held register loaded straight from the ports, such as the
# bridge's request, feeds only the other clock, so it stays in a chain of its own clock.
proc data_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
            if {[string match sg13g2_buf_* $master]} { lappend nets [[$inst findITerm X] getNet] }
        }
    }
    return $found
}
set first_stages [dict create]
foreach clock {clk pclk} {
    foreach inst [dict get $flops $clock] {
        set net [[$inst findITerm D] getNet]
        set foreign [string match $synchronizer_first_stage [$inst getName]]
        if {$net ne "NULL" && !$foreign} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                set foreign [expr {[llength [$net getBTerms]] > 0}]
            } else {
                set source [[$driver getInst] getName]
                set master [[[$driver getInst] getMaster] getName]
                set foreign [expr {[string match sg13g2_tie* $master] ||
                                   ([dict exists $domain $source] && [dict get $domain $source] ne $clock)}]
            }
        }
        if {!$foreign} continue
        set seconds [lmap load [data_loads [[$inst findITerm Q] getNet]] {
            set name [$load getName]
            expr {[dict exists $domain $name] && [dict get $domain $name] eq $clock ? $name : [continue]}
        }]
        if {[llength $seconds] == 1} { dict set first_stages [$inst getName] [lindex $seconds 0] }
    }
}
dict for {first second} $first_stages {
    if {[dict exists $first_stages $second]} { dict unset first_stages $first }
}
puts "scan: [dict size $first_stages] synchronizer first stages, $spares spare flip-flops left out"

# Order by location: the flip-flops of a clock are cut into columns of equal count, one a chain. Each chain climbs
# its column's west half and comes down its east half in bands, so that it starts and ends near the south pins.
proc location_order {insts dbu} {
    set band [expr {30 * $dbu}]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list $inst $x $y]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set order {}
    foreach part [list [lrange $keyed 0 $half-1] [lrange $keyed $half end]] direction {up down} {
        set rows [dict create]
        foreach item $part { dict lappend rows [expr {[lindex $item 2] / $band}] $item }
        set bands [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set bands [lreverse $bands] }
        set flip 0
        foreach row $bands {
            set items [lsort -integer -index 1 [dict get $rows $row]]
            if {$flip} { set items [lreverse $items] }
            foreach item $items { lappend order [lindex $item 0] }
            set flip [expr {!$flip}]
        }
    }
    return $order
}

set chains {}
foreach clock {clk pclk} count [list $scan_chains_clk $scan_chains_pclk] {
    set free {}
    foreach inst [dict get $flops $clock] {
        if {![dict exists $first_stages [$inst getName]]} { lappend free $inst }
    }
    set free [lsort -integer -index 1 [lmap inst $free { list $inst {*}[$inst getLocation] }]]
    set size [expr {int(ceil([llength $free] / double($count)))}]
    for {set i 0} {$i < $count} {incr i} {
        set column [lmap item [lrange $free [expr {$i * $size}] [expr {($i + 1) * $size - 1}]] { lindex $item 0 }]
        set order [location_order $column $dbu]

        # The chain's ends are port registers in the functional mode, held to the mean clock arrival, so each end
        # is the nearest flip-flop on the free tree rather than one behind a clock gate, whose clock comes later.
        # The head is no synchronizer's second stage, which would bring its first stage to the scan input.
        set seconds [dict values $first_stages]
        set free_tree [lmap inst $order { expr {[behind_gate $inst] ? [continue] : $inst} }]
        set heads [lmap inst $free_tree { expr {[$inst getName] in $seconds ? [continue] : $inst} }]
        if {[llength $heads] >= 1 && [llength $free_tree] >= 2} {
            set head [lindex $heads 0]
            set tail [lindex $free_tree end]
            if {$tail eq $head} { set tail [lindex $free_tree end-1] }
            set order [list $head {*}[lmap inst $order { expr {$inst in [list $head $tail] ? [continue] : $inst} }] $tail]
        }

        set paired {}
        foreach inst $order {
            dict for {first second} $first_stages {
                if {$second eq [$inst getName]} { lappend paired [$block findInst $first] }
            }
            lappend paired $inst
        }
        lappend chains $paired
    }
}

set stitched [concat {*}$chains]
if {[llength $stitched] != [dict size $domain] || [llength [lsort -unique $stitched]] != [dict size $domain]} {
    error "scan: [llength $stitched] chain places for [dict size $domain] flip-flops"
}

# Stitch scan_in[i] through chain i to scan_out[i]; the tie cells that held the outputs go
set report [open $build/scan_chains.txt w]
for {set i 0} {$i < [llength $chains]} {incr i} {
    set chain [lindex $chains $i]
    set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    set output [$block findBTerm "scan_out\[$i\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        set tie [[lindex [$old getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
    }
    set clock [dict get $domain [[lindex $chain 0] getName]]
    puts $report "chain $i clock $clock length [llength $chain]"
    foreach inst $chain { puts $report "  [$inst getName]" }
    puts "scan: chain $i on $clock, [llength $chain] flip-flops"
}
close $report

write_db $build/3_2_scan_stitch.odb
write_def $build/3_2_scan_stitch.def
