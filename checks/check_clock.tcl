# Insertion delay and skew of clk and hclk at one corner, on a database with its clock trees built

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_PARASITICS)
set report_file $::env(CHECK_REPORT)
# The skew limit is the budget's 20 ps between launching and capturing registers, held at both corners. The
# spread over all registers of a clock bounds that skew from above, so the check errs on the strict side.
# CHECK_MAX_SKEW changes the limit for the check's own test.
set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW)] ? $::env(CHECK_MAX_SKEW) : 20.0}]
set checked_clocks {clk hclk}
set_thread_count $::env(CHECK_THREADS)

if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_libraries]"
}
foreach path [list $database $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# One corner's libraries
# Each corner is read in a session of its own. With both loaded, latencies at the fast corner can take
# the slow corner's values on shared clock paths.
set process [dict get $corner_libraries $corner]
foreach flavour $vt_flavours {
  foreach family $library_families {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $flavour library at $process, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Design, propagated clocks and parasitics
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $stack_rc_script
switch -glob -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extract {
    # Written out and read back, since timing does not see an extraction until it is read as SPEF.
    set spef [file rootname $report_file].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  *.spef { read_spef $parasitics }
  default { error "parasitics must be placement, global_routing, extract or a SPEF file, not $parasitics" }
}

# Clock arrival at each sink
# A sink's insertion delay is taken midway between its early and late arrival, which leaves out the
# derates of the constraints. Registers are found by the timer, macros by their clock pins, since the
# timer does not count every macro clock pin as a register clock.
proc arrival {pin edge offset} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
    return ""
  }
  expr {($early + $late) / 2.0 - $offset}
}

proc sink_arrivals {clock_name} {
  global macro_masters macro_clock_pins register_masters
  set clock [get_clocks $clock_name]
  lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise fall
  set found {registers {} macros {} others 0 unclocked {}}
  foreach {edge offset} [list rise $rise fall $fall] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set master [get_property [$pin instance] ref_name]
      if {$master in $macro_masters} {
        continue
      }
      if {![regexp $register_masters $master]} {
        dict incr found others
        continue
      }
      set time [arrival $pin $edge $offset]
      if {$time eq ""} {
        dict lappend found unclocked [get_full_name $pin]
      } else {
        dict lappend found registers [list $time [get_full_name $pin]]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    foreach name $macro_clock_pins {
      set pin [get_pins -quiet "[$inst getName]/$name"]
      if {[llength $pin] == 0 || $clock_name ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
      }
      set time [arrival $pin rise $rise]
      if {$time eq ""} {
        dict lappend found unclocked [get_full_name $pin]
      } else {
        dict lappend found macros [list $time [get_full_name $pin]]
      }
    }
  }
  return $found
}

proc summary {sinks} {
  set sorted [lsort -real -index 0 $sinks]
  set times [lmap sink $sinks {lindex $sink 0}]
  list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Report and limits
set failures {}
set lines [list "clock insertion delay and skew at the $corner corner ($process), [file tail $database], parasitics $parasitics" \
  "times in ps, each sink midway between early and late arrival" \
  [format "%-6s %-10s %7s %9s %9s %9s" clock sinks pins min max mean]]
foreach clock_name $checked_clocks {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    error "the constraints define no clock $clock_name"
  }
  set found [sink_arrivals $clock_name]
  if {[llength [dict get $found unclocked]]} {
    lappend failures "$clock_name: [llength [dict get $found unclocked]] sinks without a clock arrival, first [lindex [dict get $found unclocked] 0]"
  }
  set registers [dict get $found registers]
  if {[llength $registers] == 0} {
    error "no register of $clock_name found"
  }
  foreach kind {registers macros} {
    set sinks [dict get $found $kind]
    if {[llength $sinks] == 0} {
      lappend lines [format "%-6s %-10s %7d %9s %9s %9s" $clock_name $kind 0 - - -]
      continue
    }
    lassign [summary $sinks] earliest latest mean
    lappend lines [format "%-6s %-10s %7d %9.1f %9.1f %9.1f" $clock_name $kind [llength $sinks] \
      [lindex $earliest 0] [lindex $latest 0] $mean]
  }
  lassign [summary $registers] earliest latest mean
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set status [expr {$skew <= $max_skew ? "ok  " : "FAIL"}]
  lappend lines "$status $clock_name skew over [llength $registers] registers [format %.1f $skew] ps (at most $max_skew),\
    earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {[dict get $found others]} {
    lappend lines "note $clock_name: [dict get $found others] clock pins of other sequential cells are not counted"
  }
  if {$status eq "FAIL"} {
    lappend failures "$clock_name skew [format %.1f $skew] ps over $max_skew ps"
  }
}

set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
foreach failure $failures {
  puts "FAIL $failure"
  puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
  error "clock check failed at the $corner corner: [join $failures {; }]"
}
puts "clock check passed at the $corner corner"
