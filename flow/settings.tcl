# Charlock-CPE flow settings, by stage

# Floorplan
set core_utilization 0.53
set die_aspect 1.5
set core_margin 11.34
set macro_halo 5.0
set template_gap 40.0
set spectrum_clearance 80.0
set channel_density 30.0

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

# Scan
set scan_chains_clk 7
set scan_chains_pclk 1
set synchronizer_first_stage {*.stage1_q*}

# Placement
set placement_density 0.65
