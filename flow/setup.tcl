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

# The result port's ready input reaches the output stage's handshake registers and line_sync's register within the
# same cycle. Repair is given a budget tighter by ready_margin than the written one, so that the hand-off views leave
# the chip that margin beyond the block's share. On the written budget alone the views left 0.58 to 0.69 ns (R23),
# with line_sync's register 765 um from the output stage on an unbuffered wire that the placement estimate took for
# fast. The closing repair on the extracted wiring applies it too. The views are written from the constraints as
# they stand.
proc tighten_result_ready {} {
    set_input_delay {*}[at_mean_arrival clk] -max [expr {3.83 + $::ready_margin}] [get_ports m_axis_tready]
}

# Hold at the input registers read 16 ps thinner at sign-off than on the flow's own extraction (0.035 ns at
# s_axis_tuser's register in R23). The closing repair takes the inputs' earliest arrival input_hold_margin sooner
# than written, so that it repairs them on the extracted wiring.
proc tighten_input_hold {} {
    set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast m_axis_tready}]
    set_input_delay {*}[at_mean_arrival clk] -min [expr {-$::input_hold_margin}] $core_inputs
    set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
    set_input_delay {*}[at_mean_arrival pclk] -min [expr {-$::input_hold_margin}] $apb_inputs
}

# Spare groups among the control logic. The group centres are chosen by farthest-point selection over the control
# units' cells as placed, and refined a few rounds to the middle of the cells nearest to each, which keeps down the
# largest distance from a control cell to its nearest group. A group's cells start at its centre and are spread by
# legal placement. Returns the spare groups' cells by group.
proc nearest {centres x y} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $centres]} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {hypot($x - $cx, $y - $cy)}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc place_spare_groups {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set control_units {u_regs u_sequencer u_input u_peak u_output u_line_stats}
    set control {}
    foreach inst [$block getInsts] {
        if {[lindex [split [string map {\\ {}} [$inst getName]] .] 0] ni $control_units} continue
        lassign [$inst getLocation] x y

        # The tree builder moves a clock gate to the middle of its registers, so a gate counts there
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
                incr count
            }
            if {$count} {
                set x [expr {$sum_x / $count}]
                set y [expr {$sum_y / $count}]
            }
        }
        lappend control [list $x $y]
    }
    set spare_groups [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {^g_spare\[(\d+)\]\.u_group\.} $name -> index]} { dict lappend spare_groups $index $inst }
    }
    set centres [list [lindex $control 0]]
    while {[llength $centres] < [dict size $spare_groups]} {
        set farthest {}
        set farthest_distance -1
        foreach point $control {
            set distance [lindex [nearest $centres {*}$point] 1]
            if {$distance > $farthest_distance} {
                set farthest $point
                set farthest_distance $distance
            }
        }
        lappend centres $farthest
    }
    for {set round 0} {$round < 8} {incr round} {
        set boxes [dict create]
        foreach point $control {
            lassign $point x y
            set index [lindex [nearest $centres $x $y] 0]
            if {![dict exists $boxes $index]} { dict set boxes $index [list $x $y $x $y] }
            lassign [dict get $boxes $index] x0 y0 x1 y1
            dict set boxes $index [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        dict for {index box} $boxes {
            lassign $box x0 y0 x1 y1
            lset centres $index [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
    set worst 0.0
    foreach point $control { set worst [expr {max($worst, [lindex [nearest $centres {*}$point] 1])}] }
    set centres [lsort -integer -index 0 $centres]
    set index 0
    foreach centre $centres {
        lassign $centre x y
        set members [dict get $spare_groups $index]
        set column 0
        foreach inst $members {
            $inst setLocation [expr {$x + ($column % 6) * 3 * $dbu}] [expr {$y + ($column / 6) * 4 * $dbu}]
            $inst setPlacementStatus PLACED
            incr column
        }
        puts [format "spare group %d: %d cells at %.1f %.1f um" $index [llength $members] [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}]]
        incr index
    }
    puts [format "spare groups: largest distance from a control cell to a group centre %.1f um" [expr {$worst / $dbu}]]
    return $spare_groups
}
