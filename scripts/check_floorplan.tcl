# Floorplan and scan targets, held against the flow's settings and a saved layout (DEF)
# Environment: FLOW_BUILD, CHECK_DEF (the layout) and CHECK_STAGE (floorplan or placed)

source $::env(DESIGN_SETTINGS)
set failures {}
proc fail {text} { lappend ::failures $text }

# Settings against the targets
set fixed_width $die_width
set fixed_height $die_height
if {$die_width * $die_height > $die_area_limit} { fail "settings: die $die_width x $die_height um over the fixed $die_area_limit um2" }
if {abs($die_width / $die_height - 1.5) > 0.005} { fail "settings: die aspect [format %.4f [expr {$die_width / $die_height}]], target 1.5" }
if {$spectrum_clearance < 80} { fail "settings: spectrum SRAM clearance $spectrum_clearance um, target 80 um" }
if {$signal_layer_bottom ne "Metal1" || $signal_layer_top ne "Metal5"} {
    fail "settings: signal layers $signal_layer_bottom to $signal_layer_top, target Metal1 to Metal5"
}
if {$scan_chains_clk != 7 || $scan_chains_pclk != 1} { fail "settings: $scan_chains_clk + $scan_chains_pclk chains, target 7 + 1" }

# Layout
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage $::env(CHECK_STAGE)

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - 1.5) > 0.005} { fail "die aspect [format %.4f $aspect], target 1.5" }
if {abs($die_width - $fixed_width) > 0.005 || abs($die_height - $fixed_height) > 0.005} {
    fail "die [format {%.2f x %.2f} $die_width $die_height] um, fixed at $fixed_width x $fixed_height um"
}
set area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { lappend macros $inst }
}
set utilization [expr {$area / ([$core dx] / $dbu * [$core dy] / $dbu)}]
# The outline was sized for 53% at RTL freeze and is fixed, so a smaller netlist starts lower
if {$stage eq "floorplan" && $utilization > 0.535} {
    fail "utilization [format %.2f [expr {100 * $utilization}]]% at the floorplan, above the 53% that the outline was sized for"
}
puts [format "die %.2f x %.2f um (aspect %.4f), utilization %.2f%% (%s)" $die_width $die_height $aspect [expr {100 * $utilization}] $stage]

# Macros: template SRAMs in the rows that the settings name, north (R0) and south (MX), two in each; spectrum SRAMs at
# the west end facing the middle, clear of the template row behind them or, with no south row, of the core's edge
set north {}
set south {}
set spectra {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { fail "macro $name is placed $orient" }
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        if {[$box yMax] > [$core yMax] - 1 * $dbu} {
            lappend north $inst
            if {$orient ne "R0"} { fail "north template SRAM $name is $orient, not R0" }
        } elseif {[$box yMin] < [$core yMin] + 1 * $dbu} {
            lappend south $inst
            if {$orient ne "MX"} { fail "south template SRAM $name is $orient, not MX" }
        } else {
            fail "template SRAM $name is on neither long edge"
        }
    } else {
        lappend spectra $inst
    }
}
set north_target [expr {"north" in $template_rows ? 2 : 0}]
set south_target [expr {"south" in $template_rows ? 2 : 0}]
if {[llength $north] != $north_target || [llength $south] != $south_target} {
    fail "template SRAMs: [llength $north] north, [llength $south] south, target $north_target and $south_target"
}
if {[llength $spectra] != 2} { fail "spectrum SRAMs: [llength $spectra], target 2" }
foreach row [list $north $south] {
    if {[llength $row] != 2} continue
    lassign [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row] west east
    set gap [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {abs($gap - $template_gap) > 1} { fail "template SRAMs [$west getName] and [$east getName] stand $gap um apart, target 40" }
    if {[[$east getBBox] xMax] < [$core xMax] - 1 * $dbu} { fail "template SRAM [$east getName] is not pushed east" }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $spectra {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] > [$core xMin] + ($spectrum_west_channel + 1) * $dbu} { fail "spectrum SRAM $name is not at the west end" }
    if {[$box yMin] > $middle} {
        set expected R0
        set behind [lindex [lsort -integer [lmap t $north { [$t getBBox] yMin }]] 0]
        set clearance [expr {($behind - [$box yMax]) / $dbu}]
    } elseif {[llength $south]} {
        set expected MX
        set behind [lindex [lsort -integer -decreasing [lmap t $south { [$t getBBox] yMax }]] 0]
        set clearance [expr {([$box yMin] - $behind) / $dbu}]
    } else {
        set expected MX
        set clearance [expr {([$box yMin] - [$core yMin]) / $dbu + $spectrum_clearance - $south_channel}]
    }
    if {[$inst getOrient] ne $expected} { fail "spectrum SRAM $name is [$inst getOrient], not $expected (pins toward the middle)" }
    if {$clearance < 75} {
        fail "spectrum SRAM $name stands [format %.1f $clearance] um from the template row or its channel's target, target about 80"
    }
}

# Keep-outs: no cell within the halo of a macro, none in the gap between template SRAMs
set halo [expr {round($macro_halo * $dbu) - 1}]
set cells_in_keepout 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            incr cells_in_keepout
        }
    }
}
if {$cells_in_keepout} { fail "$cells_in_keepout cells lie within a macro's keep-out" }

# Pins by side, on signal layers
if {[llength $south]} {
    set corner_east [tcl::mathfunc::min {*}[lmap t $south { [$t getBBox] xMin }]]
} else {
    set corner_east [expr {round(($pin_corner_east + [$core xMin] / $dbu) * $dbu)}]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {$layer ne "TopMetal1"} { fail "supply pin $name on $layer, not TopMetal1" }
                continue
            }
            if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} { fail "pin $name on $layer" }
            if {[string match s_axis_* $name]} {
                set side [expr {[$box xMin] == [$die xMin] ? "west" : "other"}]
                set expected west
            } elseif {[string match m_axis_* $name]} {
                set side [expr {[$box xMax] == [$die xMax] ? "east" : "other"}]
                set expected east
            } else {
                set side [expr {[$box yMin] == [$die yMin] && [$box xMax] < $corner_east ? "south-west" : "other"}]
                set expected south-west
            }
            if {$side ne $expected} { fail "pin $name is not on the $expected edge" }
        }
    }
}

# Nothing on TopMetal2, no signal wire above Metal5, read from the layout's text
set layout [open $::env(CHECK_DEF)]
set section ""
while {[gets $layout line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} continue
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section ""; continue }
    if {$section eq "SPECIALNETS" && [string match *TopMetal2* $line]} { fail "a supply shape lies on TopMetal2"; break }
    if {$section eq "NETS" && [regexp {TopMetal[12]} $line]} { fail "a signal wire lies above Metal5"; break }
}
close $layout

# Scan chains, once stitched: scan_in[i] through chain i to scan_out[i], through buffers and inverters only
proc clock_port {iterm} {
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return ""
}
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] { if {[string match scan_out* [$port getName]]} { lappend found $port } }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SCD"} { lappend found $iterm }
            if {[string match sg13g2_buf_* $master]} { lappend nets [[[$iterm getInst] findITerm X] getNet] }
            if {[string match sg13g2_inv_* $master]} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    return $found
}
# A spare flip-flop drives nothing and is clocked by a gate whose enables come from tie cells; it stays out of the
# chains, and one that a change takes is counted as any other
proc tied {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} { return 0 }
    return [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
}
proc spare_flop {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL" && ([llength [$q getITerms]] > 1 || [llength [$q getBTerms]] > 0)} { return 0 }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || [set driver [$clock getFirstOutput]] eq "NULL"} { return 0 }
    set gate [$driver getInst]
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} { return 0 }
    return [expr {[tied [$gate findITerm GATE]] && [tied [$gate findITerm SCE]]}]
}
if {$stage eq "placed"} {
    set flops {}
    set spares 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL"} continue
        if {[spare_flop $inst]} {
            incr spares
            continue
        }
        dict set flops [$inst getName] 0
    }
    puts "scan: $spares spare flip-flops, outside the chains"
    for {set i 0} {$i < 8} {incr i} {
        set input [$block findBTerm "scan_in\[$i\]"]
        set expected [expr {$i < $scan_chains_clk ? "clk" : "pclk"}]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { fail "chain $i: scan_in\[$i\] is missing"; continue }
        set net [$input getNet]
        set length 0
        set last ""
        while 1 {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} { fail "chain $i: [llength $loads] scan loads after [expr {$last eq "" ? "scan_in" : [$last getName]}]"; break }
            set load [lindex $loads 0]
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] ne "scan_out\[$i\]"} { fail "chain $i ends at [$load getName]" }
                break
            }
            set last [$load getInst]
            if {[dict get $flops [$last getName]]} { fail "chain $i: [$last getName] is in two chains"; break }
            dict set flops [$last getName] 1
            set clock [clock_port [$last findITerm CLK]]
            if {$clock ne $expected} { fail "chain $i: [$last getName] is clocked by '$clock', not $expected" }
            incr length
            set net [[$last findITerm Q] getNet]
        }
        if {$last ne ""} {
            set data [[$last findITerm D] getNet]
            set source [expr {$data eq "NULL" ? "NULL" : [$data getFirstOutput]}]
            set ports [expr {$data eq "NULL" ? {} : [$data getBTerms]}]
            set d_clock [expr {$source eq "NULL" ? "" : [clock_port [[$source getInst] findITerm CLK]]}]
            if {[string match $synchronizer_first_stage [$last getName]] || [llength $ports] ||
                ($source ne "NULL" && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]]) ||
                ($d_clock ne "" && $d_clock ne $expected)} {
                fail "chain $i ends on [$last getName], which takes its data from another clock, a port or a constant"
            }
        }
        puts "chain $i: $length flip-flops on $expected"
    }
    set missing [llength [dict filter $flops value 0]]
    if {$missing} { fail "$missing scan flip-flops are in no chain" }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "floorplan and scan targets met ($stage)"
