# Charlock-CPE scan capture mode

# Clocks, both at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Capture with the reset synchronizers bypassed and both resets held inactive, as the pattern set holds them
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports presetn]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The port budgets count from the mean clock arrival at the registers. The helper lies beside the sign-off
# command. Synthesis runs no programs, so the flow passes its folder in SIGNOFF_SDC_DIR, and timers that can
# search the path find it there.
if {[info exists ::env(SIGNOFF_SDC_DIR)]} {
    set signoff_dir $::env(SIGNOFF_SDC_DIR)
} else {
    set signoff_command [lindex [auto_execok signoff] 0]
    while {[file type $signoff_command] eq "link"} {
        set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
    }
    set signoff_dir [file dirname [file dirname $signoff_command]]
}
source [file join $signoff_dir sdc.tcl]
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]

# Core ports and chain ends 0 to 6, clk
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready scan_en test_mode rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 16.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast line_sync scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 16.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# APB ports and chain end 7, pclk
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] presetn scan_in[7]}]
set_input_delay {*}$apb_edge -max 16.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set_output_delay {*}$apb_edge -max 16.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# The patterns pulse one clock at a time, so no path between the clocks is captured in one shot. These paths
# keep the functional bound all the same, because the clocks stay asynchronous in every other mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning, since their phase is free.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
