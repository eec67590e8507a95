# Hand-off views of one corner: Liberty and SPEF, and at the slow corner the LEF abstract

set corners [list $::env(VIEW_CORNER)]
set stage_input final/charlock_cpe
set sdc_file $::env(VIEW_SDC)
source flow/setup.tcl
set_propagated_clock [all_clocks]

# Parasitics at the corner's wiring, from the nominal extraction, and the timing model on them
source flow/spef_scale.tcl
set views $build/views
set corner [lindex $corners 0]
signoff_extraction $build/final/charlock_cpe.def $views/nominal_$corner.spef
file delete $views/nominal_${corner}_rcx.tcl $views/nominal_${corner}_rcx.log
set nets [scale_spef $views/nominal_$corner.spef $views/charlock_cpe_$corner.spef [dict get $corner_capacitance $corner]]
file delete $views/nominal_$corner.spef
puts "views: $nets nets in charlock_cpe_$corner.spef at [dict get $corner_capacitance $corner] times the nominal capacitance"
read_spef $views/charlock_cpe_$corner.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_timing_model -corner $corner -library_name charlock_cpe_$corner $views/charlock_cpe_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $views/charlock_cpe.lef }
