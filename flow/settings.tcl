# Charlock-CPE flow settings, by stage

# Floorplan. The outline was fixed at RTL freeze, from 53% starting utilization at a 1.5:1 aspect.
set die_width 1910.88
set die_height 1273.86
set core_width 1883.52
set core_height 1251.18
set core_margin 11.34
set die_area_limit 2434200
set template_rows {north south}
set macro_halo 5.0
set template_gap 40.0
set spectrum_clearance 80.0
set spectrum_west_channel 60.0
set route_gcell 7.2
set channel_density 30.0
set template_sram_pattern {u_template_store.u_sram*.u_macro}
set capture_band 25.0
set capture_reach 10.0
set collar_band 20.0

# Layers
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Power grid
set rail_width 0.44
set macro_strap_m5_width 2.0
set macro_strap_m5_pitch 12.6
set strap_tm1_width 4.0
set strap_tm1_pitch 60.0
set strap_via_columns 2

# Scan
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set scan_chains_clk 7
set scan_chains_pclk 1
set synchronizer_first_stage {*.stage1_q*}

# Placement
set placement_density 0.65
set lane_density 0.6
set peak_padding 2
set lane_grid_gap 120.0
set corner_relief 60.0
set corner_density 15.0
set group_mux_width 40.0
set tie_fanout 8
set tie_reach 30.0

# Clock tree
set clock_cluster_size 8
set clock_max_skew 0.08
set sram_clock_reach 150.0
set sram_clock_advance 0.4
set sram_clock_advance_max 0.8
set sram_clock_early_masters {RM_IHPSG13_1P_512x64* RM_IHPSG13_2P_256x32*}
set clock_root_reach 100.0
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_leaf_buffer sg13g2_buf_2
set clock_tree_options {-root_buf sg13g2_buf_16}
set clock_gate_buffer sg13g2_buf_8
set clock_leaf_aim 0.100
set clock_leaf_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set sum_gate_delay sg13g2_buf_1
set sum_gate_lead 0.04
set clock_branch_window 0.08
set clock_branch_reach 200.0
set clock_delay_step 0.08
set setup_margin 0.50
set setup_uncertainty 0.255
# R19's accumulator loop slack of lanes 0 to 15 less 0.05 ns (runs/r19_lane_slack.txt)
set lane_setup_targets {0.843 1.097 0.775 0.883 1.059 1.171 1.073 0.852 0.850 0.919 0.939 1.120 1.028 0.885 1.173 0.932}
set ready_margin 0.85
set input_hold_margin 0.07
set output_hold_margin 0.06
set hold_margin 0.05
set sram_hold_margin 0.15
set hold_uncertainty 0.05

# Routing
set route_layer_bottom Metal2
set route_adjustments {Metal2 0.55 Metal3 0.45 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# ECO on the routed layout
set eco_setup_margin 0.52
set eco_setup_target 0.47
set eco_hold_margin 0.09
set eco_hold_target 0.09
set clock_skew_target 0.20
set spare_reach 205.0
set spare_target 190.0
set clock_extracted_aim 0.115
set clock_slew_earlier 0.10
set clock_slew_later 0.02

# Finish
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# Views
set corner_capacitance {slow 1.12 fast 0.88}
