# Layout state before an edit, and what an edit changed

# Master, place and orientation of a cell, and the pins of a net
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}

# Every cell and signal net
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] { dict set cells [$inst getName] [cell_state $inst] }
    set nets {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} { dict set nets [$net getName] [net_pins $net] }
    }
    return [list $cells $nets]
}

# Cells added, resized or moved since a state was taken
proc changed_cells {state} {
    set cells [lindex $state 0]
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} { lappend changed $inst }
    }
    return $changed
}

# Legal places for the changed cells alone; the others are locked so that the legalizer leaves them
proc place_changed {state} {
    set changed {}
    foreach inst [changed_cells $state] { dict set changed $inst 1 }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of the nets whose pins changed or moved are removed, so that the incremental route draws them anew
proc unroute_changed {state} {
    set nets [lindex $state 1]
    set touched {}
    foreach inst [changed_cells $state] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net]} {
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    return [dict keys $touched]
}

# Cells added, removed, resized and moved, and nets routed again
proc write_changes {state rerouted file} {
    set cells [lindex $state 0]
    set channel [open $file w]
    foreach inst [changed_cells $state] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $cells $name]} {
            puts $channel "cell added $name $master"
        } elseif {[lindex [dict get $cells $name] 0] ne $master} {
            puts $channel "cell resized $name [lindex [dict get $cells $name] 0] $master"
        } else {
            puts $channel "cell moved $name $master"
        }
    }
    dict for {name state} $cells {
        if {[$::block findInst $name] eq "NULL"} { puts $channel "cell removed $name [lindex $state 0]" }
    }
    foreach name [lsort -unique $rerouted] {
        puts $channel "net rerouted $name"
    }
    close $channel
}
