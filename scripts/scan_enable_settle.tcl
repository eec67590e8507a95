# scan_en's settle before the launch pulse. No mode times scan_en (each holds it by case analysis), so this script
# reports its buffer tree's latest arrival at every scan flop's and clock gate's SCE pin at the slow corner on the
# sign-off extraction, from the port driven as the port budgets assume, and checks it, with each pin's setup to its
# clock, against the settle time that the chip gives scan_en between the last shift and the launch pulse
# (SETTLE_NS, one shift period).
#
# env: SETTLE_DEF, SETTLE_SPEF, SETTLE_NS

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
foreach input [list $::env(SETTLE_DEF) $::env(SETTLE_SPEF)] {
    if {![file exists $input]} {
        puts "FAIL scan-enable-settle: $input is missing"
        exit 1
    }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(DESIGN_MACROS) { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(SETTLE_DEF)
read_spef $::env(SETTLE_SPEF)

# scan_en switches once, at a virtual edge; the flops' clocks are not needed for an arrival
create_clock -name settle -period 1000
set_input_delay 0 -clock settle [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports scan_en]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# the timing graph, built before any pin's arrival is read
report_checks -from [get_ports scan_en] -unconstrained -format end -group_path_count 1

set settle $::env(SETTLE_NS)
set latest 0.0
set latest_pin ""
set counts [dict create flop 0 gate 0]
set unread 0
foreach pin [get_pins -hierarchical */SCE] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_sdf* $cell]} {
        set kind flop
    } elseif {[string match sg13g2_slgcp* $cell]} {
        set kind gate
    } else {
        continue
    }
    set arrival -inf
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} { set arrival [expr {max($arrival, $value)}] }
    }
    if {$arrival == -inf} {
        # a spare flop's or gate's SCE on a tie cell, which scan_en does not reach
        incr unread
        continue
    }
    dict incr counts $kind
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin $name
    }
}
puts [format "scan_en reaches %d scan flops and %d clock gates; %d SCE pins it does not reach (spare cells on ties)" \
    [dict get $counts flop] [dict get $counts gate] $unread]
puts [format "latest arrival %.3f ns at %s, slow corner, against a settle time of %.1f ns" $latest $latest_pin $settle]
# the largest setup of an SCE pin to its clock in the slow Liberty is under 1 ns; the margin keeps 1 ns for it
set margin [expr {$settle - 1.0 - $latest}]
if {[dict get $counts flop] == 0 || $latest_pin eq ""} {
    puts "FAIL scan-enable-settle: no SCE pin reached"
    exit 1
}
if {$margin < 0} {
    puts [format "FAIL scan-enable-settle: the latest SCE pin leaves %.3f ns of the settle time, with 1 ns for its setup" $margin]
    exit 1
}
puts [format "PASS scan-enable-settle: %.3f ns to spare of the %.1f ns settle time, with 1 ns for the setup" $margin $settle]
