# Libraries, corners and parasitics shared by every stage

source flow/settings.tcl
set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners, macros' views in both. The cells' views are the platform's, which sign-off reads. The
# SRAMs' are the kit's, since the platform's 1P Liberty gives DOUT a capacitance limit of 6.4e-14 pF, which
# would put a buffer on every read data pin.
set liberty [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
               $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]

# A view of one corner is written in a session that loads that corner alone
if {![info exists corners]} { set corners [dict keys $liberty] }
define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $liberty $corner] { read_liberty -corner $corner $file }
}

# Design, from the netlist at the floorplan and from the previous stage after it
if {$stage_input eq "netlist"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
    read_verilog $build/synth.v
    link_design charlock_cpe
} else {
    read_db $build/$stage_input.odb
}
if {![info exists sdc_file]} { set sdc_file $::env(FUNC_SDC) }
read_sdc $sdc_file

# Wire parasitics
source $platform/setRC.tcl
set_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}

# Hold repair keeps a wider margin at the SRAMs, whose data and address pins are the worst hold endpoints after
# extraction (R11). The repair stages give the SRAMs' clock pins the difference as extra hold uncertainty, which
# no written constraint or view carries.
proc sram_hold_uncertainty {} {
    set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"]
    set pins [lsearch -all -inline -glob [lmap pin $pins { get_full_name $pin }] *_CLK]
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $::sram_hold_margin - $::hold_margin}] [get_pins $pins]
    puts "hold: [llength $pins] SRAM clock pins repaired to a margin of $::sram_hold_margin ns"
}
