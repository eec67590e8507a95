# The netlist of release 1.9's routed and repaired database, which eco/eco_plan.py reads

set stage_input 5_3_eco
source flow/setup.tcl
write_verilog $build/5_3_eco.v
