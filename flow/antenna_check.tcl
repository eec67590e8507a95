# Antenna check of the routed layout by the rule that sign-off applies: a metal piece is judged against the gates it
# reaches on its own layer and below, and a driver that only a higher metal joins protects nothing. The router's
# own check credits that driver, and passed long Metal2 runs into SRAM address pins that break the rule (R23).
# Writes the violating pins, one "net instance pin" line each, for the closing repair.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(DESIGN_MACROS) { read_lef $kit/sg13g2_sram/lef/$macro.lef }
read_def $build/5_2_route.def

set violations [check_antennas -verbose -report_file $build/5_2_antenna_check.rpt]

# Net and pin of each violation, from the report
set channel [open $build/5_2_antenna_check.rpt]
set lines [split [read $channel] \n]
close $channel
set pins {}
set net ""
set pin ""
foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+) \(} $line -> inst pin]} continue
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} { lappend pins [list $net $inst $pin] }
}
set pins [lsort -unique $pins]
set channel [open $build/5_2_antenna_pins.txt w]
foreach item $pins { puts $channel [join $item " "] }
close $channel
puts "antennas: $violations violating nets, [llength $pins] pins written to 5_2_antenna_pins.txt"
if {$violations > 0 && [llength $pins] == 0} {
    error "antennas: $violations violations, but no pin read from the report"
}
