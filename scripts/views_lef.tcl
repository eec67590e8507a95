# LEF abstract read back against the final layout's die and the pin plan
# Environment: VIEWS_LEF, VIEWS_DEF (the final layout)

set lef_file $::env(VIEWS_LEF)
set def_file $::env(VIEWS_DEF)
set failures {}
proc fail {text} { lappend ::failures $text }
foreach input [list $lef_file $def_file] {
    if {![file exists $input]} {
        puts "FAIL views-lef: $input is missing"
        exit 1
    }
}

# Die from the DEF header, without reading the whole layout
set channel [open $def_file]
set def_units ""
set die ""
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
        break
    }
}
close $channel
if {$def_units eq "" || $die eq ""} {
    puts "FAIL views-lef: no UNITS or DIEAREA line in $def_file"
    exit 1
}
lassign $die x0 y0 x1 y1
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

# The abstract, read as the chip reads it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef_file
set master ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $::env(DESIGN_TOP)]
    if {$found ne "NULL" && $found ne ""} { set master $found }
}
if {$master eq ""} {
    puts "FAIL views-lef: no macro $::env(DESIGN_TOP) in $lef_file"
    exit 1
}
set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "size %.3f x %.3f um, die %.3f x %.3f um" $width $height $die_width $die_height]
}
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }

# Planned edge and layer of each signal pin
proc planned {name} {
    if {[string match s_axis_* $name]} { return {west Metal3} }
    if {[string match m_axis_* $name]} { return {east Metal3} }
    return {south Metal2}
}

proc edges {box width height} {
    set touched {}
    if {[$box xMin] == 0} { lappend touched west }
    if {[$box xMax] == $width} { lappend touched east }
    if {[$box yMin] == 0} { lappend touched south }
    if {[$box yMax] == $height} { lappend touched north }
    return $touched
}

set counts [dict create west 0 east 0 south 0 north 0]
set layers_used {}
set supply_shapes [dict create VDD 0 VSS 0]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend shapes $box }
    }
    if {![llength $shapes]} {
        fail "pin $name has no shape"
        continue
    }
    if {$type in {POWER GROUND}} {
        set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$name ne $expected} { fail "supply pin $name of type $type, expected $expected" }
        foreach box $shapes {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "TopMetal1"} { fail "supply pin $name has a shape on $layer" }
            dict lappend layers_used $layer $name
        }
        if {[dict exists $supply_shapes $name]} { dict set supply_shapes $name [llength $shapes] }
        continue
    }
    lassign [planned $name] edge layer
    set pin_edges {}
    foreach box $shapes {
        set shape_layer [[$box getTechLayer] getName]
        dict lappend layers_used $shape_layer $name
        if {$shape_layer ne $layer} { fail "pin $name on $shape_layer, planned $layer" }
        lappend pin_edges {*}[edges $box [$master getWidth] [$master getHeight]]
    }
    set pin_edges [lsort -unique $pin_edges]
    if {$pin_edges ne [list $edge]} {
        fail "pin $name on the [expr {[llength $pin_edges] ? [join $pin_edges {, }] : {inside}}] edge, planned $edge"
    }
    foreach touched $pin_edges { dict incr counts $touched }
}
dict for {name count} $supply_shapes {
    if {!$count} { fail "no supply pin $name" }
}

# Pin counts by edge, as in the specification's pin table
foreach {edge expected} {west 68 east 35 south 104 north 0} {
    if {[dict get $counts $edge] != $expected} { fail "[dict get $counts $edge] pins on the $edge edge, planned $expected" }
}

# Obstructions on Metal1 to TopMetal1 only, and nothing at all on TopMetal2
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructed $layer $box
    dict lappend layers_used $layer OBS
}
set planned_obstructions {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
if {[lsort [dict keys $obstructed]] ne [lsort $planned_obstructions]} {
    fail "obstructions on [join [lsort [dict keys $obstructed]] {, }], planned [join $planned_obstructions {, }]"
}
foreach layer {TopVia2 TopMetal2} {
    if {[dict exists $layers_used $layer]} {
        fail "$layer is used by [join [lsort -unique [dict get $layers_used $layer]] {, }]"
    }
}

# Table rows
puts [format "| LEF      | size                   | %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]
puts [format "| LEF      | pins by edge           | west %d (Metal3), east %d (Metal3), south %d (Metal2), north %d" \
    [dict get $counts west] [dict get $counts east] [dict get $counts south] [dict get $counts north]]
puts [format "| LEF      | supply pins            | VDD %d and VSS %d straps on TopMetal1" \
    [dict get $supply_shapes VDD] [dict get $supply_shapes VSS]]
puts [format "| LEF      | obstructions           | %s; TopMetal2 unused" [join [lsort [dict keys $obstructed]] {, }]]

foreach text $failures { puts "FAIL views-lef: $text" }
if {[llength $failures]} { exit 1 }
puts "PASS views-lef: [file tail $lef_file] matches the die and the pin plan"
