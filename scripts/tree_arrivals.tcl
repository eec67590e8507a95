# Clock arrival at the flops by register group, slow corner, on an extraction: for judging where a tree's spread
# comes from (a report). Environment: ARR_DEF, ARR_SPEF, ARR_SDC.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(DESIGN_MACROS) { read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib }
read_def $::env(ARR_DEF)
set clock_tree_built 1
read_sdc $::env(ARR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARR_SPEF)
set groups {sum {*u_lane.sum_q*} accumulator {*u_lane.accumulator*} product {*u_lane.product_q*} first {*product_first_q*} \
    window {u_window.*} tap {u_tap_broadcast.*} peak {u_peak.*} template {u_template_store.*} input {u_input.*} \
    sequencer {u_sequencer.*} other {*}}
set seen [dict create]
foreach pin [get_pins -hierarchical */CLK] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match sg13g2_*df* $master] || [string match g_spare* $name]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    foreach {group pattern} $groups {
        if {[string match $pattern [string map {\\ {}} $name]]} { dict lappend seen $group $arrival; break }
    }
}
foreach {group pattern} $groups {
    if {![dict exists $seen $group]} continue
    set values [lsort -real [dict get $seen $group]]
    puts [format "%-12s %5d flops, arrival %.3f to %.3f ns, median %.3f" $group [llength $values] [lindex $values 0] [lindex $values end] [lindex $values [expr {[llength $values] / 2}]]]
}
