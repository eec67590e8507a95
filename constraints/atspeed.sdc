# Charlock-CPE at-speed capture mode: launch on capture, two pulses of one functional clock after the scan load
#
# Timed at the 7.60 ns grade, which covers setup at the longer period of every slower grade (8.51 ns at 117.5 MHz);
# hold does not depend on the period. The chip's clock controller pulses clk at the tested grade's period and pclk at
# 20 ns, one clock a pattern; scan_en has settled low for a shift period before the launch pulse.

# Clocks
create_clock -name clk -period 7.60 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.255 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Launch and capture with the reset synchronizers bypassed and both resets held inactive, as the pattern set holds
# them; the scan enable settled low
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

# Spectrum input, clk
set spectrum_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set_input_delay {*}$core_edge -max 5.53 $spectrum_inputs
set_input_delay {*}$core_edge -min 0.0 $spectrum_inputs
set_output_delay {*}$core_edge -max 5.53 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports s_axis_tready]

# Results and line sync, clk
set_input_delay {*}$core_edge -max 3.83 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast line_sync}]
set_output_delay {*}$core_edge -max 3.83 $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# Test ports and core reset, clk
set core_test_inputs [get_ports {rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_edge -max 4.0 $core_test_inputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -max 4.0 $core_scan_outputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs

# APB, pclk
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# APB reset and the APB scan chain, pclk
set_input_delay {*}$apb_edge -max 4.0 [get_ports {presetn scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {presetn scan_in[7]}]
set_output_delay {*}$apb_edge -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# A pattern pulses one clock only, so no path between the clocks is launched and captured in one pattern. These
# paths keep the bound of the scan capture mode, as the clocks stay asynchronous in every other mode.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold between asynchronous clocks has no meaning, since their phase is free.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
