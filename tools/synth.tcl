# gatesyn tools/synth.tcl -top T -out DIR -sdc FILE -stack DIR [-reset PORT].. [-vt LVT|SLVT].. [-param NAME=VALUE].. RTL_FILES..
set top ""
set out_dir ""
set sdc ""
set stack_dir ""
set resets {}
set flavours {}
set parameters {}
set rtl_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    switch -- $word {
        -top { set top [lindex $argv [incr index]] }
        -out { set out_dir [lindex $argv [incr index]] }
        -sdc { set sdc [lindex $argv [incr index]] }
        -stack { set stack_dir [lindex $argv [incr index]] }
        -reset { lappend resets [lindex $argv [incr index]] }
        -vt { lappend flavours [lindex $argv [incr index]] }
        -param { lappend parameters -parameter [lindex $argv [incr index]] }
        default { lappend rtl_files $word }
    }
}
foreach required {top out_dir sdc stack_dir rtl_files} {
    if {[set $required] eq ""} { error "synth.tcl: no $required given" }
}
if {![llength $flavours]} { set flavours LVT }

set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform $flow_home/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir
set_thread_count 4

# Libraries: slow corner, standard cells first for the units, macros last
foreach vt $flavours {
    foreach group {SIMPLE INVBUF AO OA SEQ} {
        set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $vt SS library, found [llength $found]" }
        read_liberty [lindex $found 0]
    }
}
set macros {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Wires of the seven-layer stack
read_lef $stack_dir/asap7_tech_7m.lef
foreach vt $flavours {
    set tag [dict get {LVT L SLVT SL RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $stack_dir/setRC.tcl

# Cells kept out of mapping
# Scan flops come from the flop swap in the flow and clock gates from olf_clock_gate, so synthesis
# maps neither. DFFHQx4 has no scan twin, and the fractional drives crowd the pin layers.
set instantiated {}
foreach file $rtl_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match cell} [regexp -all -inline {\m((?:SDF|ICG)\w+_ASAP7_75t_\w+)\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(} $text] {
        lappend instantiated $cell
    }
}
set_dont_use {DFFHQx4* *x1p* *xp* SDF* ICG*}
if {[llength $instantiated]} {
    unset_dont_use [lsort -unique $instantiated]
}

# Registers keep their names and stored polarity for scan, the equivalence check and sign-off
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} {
    set_reset_inputs $resets
}

read_rtl -top $top {*}$parameters $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/$top.results.txt
report_cell_usage -flat > $out_dir/$top.cells.txt
report_checks -path_count 20 > $out_dir/$top.paths.txt
report_estimate > $out_dir/$top.estimate.txt
write_register_record -flat $out_dir/$top.registers.tsv

# Summary: instances, area, flops, clock gates, macros and SLVT share
set counts [dict create instances 0 cells 0 cell_area 0.0 macros 0 macro_area 0.0 flops 0 synchronizer_flops 0 clock_gates 0 slvt 0]
set channel [open $out_dir/$top.cells.txt]
foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line -> number area cell] || $cell eq "cells"} continue
    dict incr counts instances $number
    if {$cell in $macros} {
        dict incr counts macros $number
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells $number
    dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
    if {[string match DFFASR* $cell]} { dict incr counts synchronizer_flops $number }
    if {[regexp {^(DFF|SDF)} $cell]} { dict incr counts flops $number }
    if {[string match ICG* $cell]} { dict incr counts clock_gates $number }
    if {[string match *_ASAP7_75t_SL $cell]} { dict incr counts slvt $number }
}
close $channel
set channel [open $out_dir/$top.summary.txt w]
dict for {key value} $counts {
    puts $channel [format "%-20s %s" $key [expr {[string is double -strict $value] && ![string is integer $value] ? [format %.1f $value] : $value}]]
}
set slvt_percent [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts instances])}]
puts $channel [format "%-20s %.1f" slvt_percent $slvt_percent]
puts $channel [format "%-20s %s" worst_slack_ps [worst_slack]]
close $channel
set slvt_limit 25.0
if {$slvt_percent > $slvt_limit} {
    error "synth.tcl: SLVT cells are [format %.1f $slvt_percent]% of the instances, above the $slvt_limit% allowed"
}
