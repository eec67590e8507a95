# Power of single clock cycles by the open timer's power report: the launch cycles of the at-speed patterns and the
# cycles of the bench workload, each on its own. Typical corner, the final netlist and its sign-off extraction, the
# functional constraints (clk at 7.60 ns, the grade's fastest period). Each case sets the activity of every driver
# pin of the block: a pin that switches in the cycle toggles once (twice for a clock net that pulses), every other
# pin not at all. A switching pin has a duty of one half; a pin that drives an SRAM input has its value's duty (0 or 1),
# since the SRAMs' internal power depends on their enables; every other pin has one half. Nothing is propagated.
#
# env: POWER_LIBS (typical Liberty files), POWER_NETLIST, POWER_SPEF, POWER_SDC, POWER_DRIVERS (one driver pin or
# input port a line, by index), POWER_CASES (lines "NAME i:n:d ..." with the switching drivers, their transitions and
# duty, and the SRAM drivers' duty), POWER_OUT (a line per case: NAME internal switching leakage total, in W)

foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_verilog $::env(POWER_NETLIST)
link_design $::env(DESIGN_TOP)
read_spef $::env(POWER_SPEF)
set clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

set drivers {}
set kinds {}
set ports {}
set pins {}
set channel [open $::env(POWER_DRIVERS)]
set missing 0
while {[gets $channel line] >= 0} {
    if {[string match port:* $line]} {
        set object [get_ports -quiet [string range $line 5 end]]
        lappend kinds port
        if {$object ne ""} { lappend ports $object }
    } else {
        set object [get_pins -quiet $line]
        lappend kinds pin
        if {$object ne ""} { lappend pins $object }
    }
    if {$object eq ""} { incr missing; puts "missing driver $line" }
    lappend drivers $object
}
close $channel
if {$missing} { puts "FAIL test power: $missing driver pins not found in the netlist"; exit 1 }
puts "drivers: [llength $drivers], [llength $ports] input ports"
set_power_activity -input_ports $ports -activity 0 -duty 0.5
set_power_activity -pins $pins -activity 0 -duty 0.5

set out [open $::env(POWER_OUT) w]
set channel [open $::env(POWER_CASES)]
set previous_pins {}
set previous_ports {}
set count 0
while {[gets $channel line] >= 0} {
    set fields [split [string trim $line]]
    set name [lindex $fields 0]
    if {[llength $previous_pins]} { set_power_activity -pins $previous_pins -activity 0 -duty 0.5 }
    if {[llength $previous_ports]} { set_power_activity -input_ports $previous_ports -activity 0 -duty 0.5 }
    set previous_pins {}
    set previous_ports {}
    set groups [dict create]
    foreach item [lrange $fields 1 end] {
        lassign [split $item :] index transitions duty
        dict lappend groups [list $transitions $duty] $index
    }
    dict for {key indices} $groups {
        lassign $key transitions duty
        set group_pins {}
        set group_ports {}
        foreach index $indices {
            if {[lindex $kinds $index] eq "port"} {
                lappend group_ports [lindex $drivers $index]
            } else {
                lappend group_pins [lindex $drivers $index]
            }
        }
        if {[llength $group_pins]} { set_power_activity -pins $group_pins -activity $transitions -duty $duty }
        if {[llength $group_ports]} { set_power_activity -input_ports $group_ports -activity $transitions -duty $duty }
        lappend previous_pins {*}$group_pins
        lappend previous_ports {*}$group_ports
    }
    set power [sta::design_power [sta::cmd_scene]]
    puts $out "$name [lrange $power 0 3]"
    incr count
    if {$count % 200 == 0} {
        puts "cases measured: $count"
        flush stdout
        flush $out
    }
}
close $channel
close $out
puts "cases: $count"
puts "SCRIPT FINISHED"
