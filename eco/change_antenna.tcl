# Antennas of the change's final layout by sign-off's rule, in the open timer, which reads the DEF: a metal piece
# is judged against the gates it reaches on its own layer and below (see flow/antenna_check.tcl). The change's new
# nets must pass as they are, or take their group's diode.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $build/final/charlock_cpe.def
set violations [check_antennas -verbose -report_file $build/6_3_antenna_check.rpt]
puts "antennas: $violations violating nets"
if {$violations > 0} { exit 1 }
