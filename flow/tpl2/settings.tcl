# Flow settings of charlock_cpe_tpl2, by stage; they follow charlock_cpe's (flow/settings.tcl) but for the outline,
# the floorplan and the names

# Floorplan. The outline was fixed at the derivative's RTL freeze, from 53% starting utilization with the die at 1.5:1
# and charlock_cpe's margins (the specification's outline section).
set die_width 1842.72
set die_height 1228.50
set core_width 1815.36
set core_height 1205.82
set core_margin 11.34
set die_area_limit 2263800
set template_rows {north}
# The south-west corner's pins lie within this distance of the core's west edge
set pin_corner_east 290.0
set macro_halo 5.0
set template_gap 40.0
# The channel above the upper spectrum SRAM carries template SRAM 0's pins past its east end, where 80 um overflowed
# global routing by 30 tracks (R49 trial 1)
set spectrum_clearance 100.0
set spectrum_west_channel 60.0
set route_gcell 7.2
set channel_density 30.0
set template_sram_pattern {u_cpe.u_template_store.u_sram*.u_macro}
set south_channel 80.0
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
# The lane grid is centred in the band below the template row
set lane_grid_centre_y 443.0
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
# The template SRAMs' two-cycle reads need no early clock. The spectrum SRAMs' clock pins are early as in charlock_cpe,
# for hold at their inputs rather than for their reads: with every SRAM on its leaf the layout took 1,137 hold buffers
# and 34,914 cells, with the spectrum SRAMs early 831 and 34,459, and a tree 9 ps tighter (R49 trials 4 and 9)
set sram_clock_early_masters {RM_IHPSG13_2P_256x32*}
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
# The lane grid's gated branches (taps, window, peak) sit farthest from the south-west root and arrived late with no
# net to bring them within the window (R49 trial 3)
set clock_raise_into_range 1
set clock_delay_step 0.08
# The routed stage's balance judges a move by the new net's driver, without the wire to the gate: in R51 the
# self-test controller's gate moved to a net read 0.003 ns earlier and its flops came out 0.05 ns later, the latest of
# the tree, and a one-flop leaf of the peak stage stayed the earliest (0.253 ns against 0.25). A second round judges
# them again on the new extraction. Moves in later rounds swung the branches by up to 0.06 ns either way (R55 trial
# 10, three rounds: 0.252, 0.297, 0.255 ns), so the second round takes only delays (trial 11: 0.246 ns). Judging a
# move by the arrival at the candidate net's load nearest the gate made larger moves and 0.321 ns (trial 12)
set clock_balance_rounds 2
set clock_balance_later_moves 0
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
# One leaf read 0.131 ns at sign-off after the routed stage's repair to 0.115 (R49 trial 3)
set clock_extracted_aim 0.105
set clock_slew_earlier 0.10
set clock_slew_later 0.02

# Finish
set filler_cells {sg13g2_fill_1 sg13g2_fill_2}

# Views
set corner_capacitance {slow 1.12 fast 0.88}
