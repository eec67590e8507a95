# Hand-off netlist against the routed database: instances, ports and the pins that each net joins
# Environment: NETLIST_SOURCE (verilog or db), NETLIST_FILE (the netlist or the database), NETLIST_DUMP (the
# netlist's record, written by the verilog run and compared by the db run)

set source $::env(NETLIST_SOURCE)
set input $::env(NETLIST_FILE)
set dump $::env(NETLIST_DUMP)
if {![file exists $input]} {
    puts "FAIL views-netlist: $input is missing"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {$source eq "verilog"} {
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
    read_verilog $input
    link_design $::env(DESIGN_TOP)
} else {
    read_db $input
}
set block [ord::get_db_block]

# Fill cells are left out of the netlist, and supplies are not written to it
set records {}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        incr fill
        continue
    }
    lappend records "instance [$inst getName] [$master getName]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend records "port [$bterm getName] [$bterm getIoType]"
}
set nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_SPACER"} continue
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    if {[llength $pins] < 2} continue
    lappend records "net [join [lsort $pins] { }]"
    incr nets
}
set records [lsort $records]
set instances [llength [lsearch -all $records "instance *"]]
set ports [llength [lsearch -all $records "port *"]]

if {$source eq "verilog"} {
    set channel [open $dump w]
    puts $channel [join $records "\n"]
    close $channel
    puts [format "| netlist  | %-22s | %d instances, %d ports, %d nets of two or more pins" "read back" $instances $ports $nets]
    puts "PASS views-netlist: [file tail $input] read and recorded"
    exit 0
}

# Compare with the netlist's record
if {![file exists $dump]} {
    puts "FAIL views-netlist: no record of the netlist in $dump"
    exit 1
}
set channel [open $dump]
set netlist [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set only_netlist {}
set only_db {}
foreach {list other name} [list $netlist $records only_netlist $records $netlist only_db] {
    set present [dict create]
    foreach record $other { dict set present $record 1 }
    foreach record $list {
        if {![dict exists $present $record]} { lappend $name $record }
    }
}
puts [format "| netlist  | %-22s | %d instances (%d fill cells aside), %d ports, %d nets; %d records only in the netlist, %d only in the database" \
    "against routed database" $instances $fill $ports $nets [llength $only_netlist] [llength $only_db]]
foreach record [lrange $only_netlist 0 9] { puts "only in the netlist: $record" }
foreach record [lrange $only_db 0 9] { puts "only in the database: $record" }
if {[llength $only_netlist] || [llength $only_db]} {
    puts "FAIL views-netlist: the netlist and the routed database differ in [expr {[llength $only_netlist] + [llength $only_db]}] records"
    exit 1
}
puts "PASS views-netlist: the netlist has the routed database's instances, ports and connections"
