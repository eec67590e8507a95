# Hand-off views of one corner: Liberty and SPEF, and at the slow corner the LEF abstract

set corners [list $::env(VIEW_CORNER)]
set stage_input final/$::env(DESIGN_TOP)
set sdc_file $::env(VIEW_SDC)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics at the corner's wiring, from the nominal extraction, and the timing model on them
source flow/spef_scale.tcl
set views $build/views
set corner [lindex $corners 0]
signoff_extraction $build/final/$design_top.def $views/nominal_$corner.spef
file delete $views/nominal_${corner}_rcx.tcl $views/nominal_${corner}_rcx.log
set nets [scale_spef $views/nominal_$corner.spef $views/${design_top}_$corner.spef [dict get $corner_capacitance $corner]]
file delete $views/nominal_$corner.spef
puts "views: $nets nets in ${design_top}_$corner.spef at [dict get $corner_capacitance $corner] times the nominal capacitance"
read_spef $views/${design_top}_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -corner $corner -library_name ${design_top}_$corner $views/${design_top}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/$design_top.lef }
