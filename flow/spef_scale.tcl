# Corner parasitics from the nominal extraction. The platform's extraction rules hold one nominal model, and
# sign-off takes the slow corner's wiring at 1.12 times its capacitance and the fast corner's at 0.88 times, so the
# views do the same: every total and every ground and coupling capacitance of the SPEF is scaled, resistance kept.

proc scale_spef {input output factor} {
    set in [open $input]
    set out [open $output w]
    fconfigure $in -buffersize 1000000
    fconfigure $out -buffersize 1000000
    set section ""
    set nets 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)$} $line -> net total]} {
            puts $out "*D_NET $net [format %g [expr {$total * $factor}]]"
            set section net
            incr nets
        } elseif {[regexp {^\*(CAP|RES|CONN|END)\M} $line -> section]} {
            puts $out $line
        } elseif {$section eq "CAP" && [regexp {^(\d+\s+\S+(?:\s+\S+)?)\s+(\S+)$} $line -> head value]} {
            puts $out "$head [format %g [expr {$value * $factor}]]"
        } else {
            puts $out $line
        }
    }
    close $in
    close $out
    if {$nets == 0} { error "no net read from $input" }
    return $nets
}
