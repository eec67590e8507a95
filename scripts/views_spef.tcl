# SPEF of one corner read against the hand-off netlist
# Environment: VIEWS_DIR, VIEW_CORNER (slow or fast)

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set spef_file $views/$::env(DESIGN_TOP)_$corner.spef
set netlist_file $views/$::env(DESIGN_TOP).v
foreach input [list $spef_file $netlist_file] {
    if {![file exists $input]} {
        puts "FAIL views-spef-$corner: $input is missing"
        exit 1
    }
}

# Nets and total capacitance as the file states them
set channel [open $spef_file]
set spef_nets 0
set capacitance 0.0
set cap_unit ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET\s+\S+\s+([-\d.eE+]+)} $line -> total]} {
        incr spef_nets
        set capacitance [expr {$capacitance + $total}]
    } elseif {$cap_unit eq ""} {
        regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> cap_scale cap_unit
    }
}
close $channel

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               {*}[lmap macro $::env(DESIGN_MACROS) { string cat $kit/sg13g2_sram/lib/ $macro _slow_1p08V_125C.lib }]] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               {*}[lmap macro $::env(DESIGN_MACROS) { string cat $kit/sg13g2_sram/lib/ $macro _fast_1p32V_m55C.lib }]]]
foreach file [dict get $libraries $corner] { read_liberty $file }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_verilog $netlist_file
link_design $::env(DESIGN_TOP)
read_spef $spef_file

# Every net with a driver and a load must be annotated. Drivers without a load (unused SRAM outputs and clock
# buffers left without sinks) have no wire and are only counted.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    puts "FAIL views-spef-$corner: no annotation summary from the timer"
    exit 1
}
set unloaded 0
set unannotated {}
foreach line [split [lindex [regexp -inline {unannotated drivers\.\n(.*?)\nFound} $text] 1] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    # A driver is a cell's output pin or an input port; an input port that nothing reads (apb_paddr[1:0]) has a
    # net without wire, which the extraction leaves out
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } else {
        set pin [get_ports -quiet $name]
        set net [expr {[llength $pin] ? [get_nets -quiet $name] : ""}]
    }
    if {[llength $pin] && (![llength $net] ||
        ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]] &&
        ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
        incr unloaded
    } else {
        lappend unannotated $name
    }
}
if {$unloaded + [llength $unannotated] != $listed} {
    puts "FAIL views-spef-$corner: $listed unannotated drivers reported, [expr {$unloaded + [llength $unannotated]}] read from the list"
    exit 1
}
foreach name [lrange $unannotated 0 9] { puts "unannotated: $name" }
if {$cap_unit ne ""} {
    set total [format "%.1f pF" [expr {$capacitance * $cap_scale * ($cap_unit eq "FF" ? 1e-3 : 1.0)}]]
} else {
    set total "no C_UNIT"
}
puts [format "| SPEF     | %-22s | %d nets, total %s; %d loaded nets unannotated, %d partly, %d drivers without a load" \
    "$corner" $spef_nets $total [llength $unannotated] $partial $unloaded]
if {[llength $unannotated] || $partial || $cap_unit eq ""} {
    puts "FAIL views-spef-$corner: [llength $unannotated] loaded nets unannotated and $partial partly annotated"
    exit 1
}
puts "PASS views-spef-$corner: [file tail $spef_file] annotates every driven net of the netlist"
