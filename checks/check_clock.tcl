# Clock skew between the registers of timing paths, and insertion delay, of clk and hclk at one corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_PARASITICS)
set report_file $::env(CHECK_REPORT)
# CHECK_MAX_SKEW changes the limit for the check's own test.
set max_skew [expr {[info exists ::env(CHECK_MAX_SKEW)] ? $::env(CHECK_MAX_SKEW) : 20.0}]
set endpoint_paths [expr {[info exists ::env(CHECK_ENDPOINT_PATHS)] ? $::env(CHECK_ENDPOINT_PATHS) : 1}]
set path_limit 10000000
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
if {![string is double -strict $max_skew] || ![string is integer -strict $endpoint_paths] || $endpoint_paths < 1} {
  error "CHECK_MAX_SKEW must be a number and CHECK_ENDPOINT_PATHS a positive integer"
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
# A sink's arrival is taken midway between its early and late arrival, which leaves out the derates of the
# constraints. The plan budgets the derate on unshared branches apart from the skew. Registers are found by the
# timer, macros by their clock pins, since the timer does not count every macro clock pin as a register clock.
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
  set found {registers {} macros {} by_instance {} others 0 unclocked {}}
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
        dict set found by_instance [get_full_name [$pin instance]] $time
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

# Pair skew on timing paths
# A path's skew is the arrival at its capturing register's clock pin minus that at its launching register's,
# both as in the sink table, so derates and CRPR stay out of it as they do of the spread. Setup paths pair each
# endpoint with its slowest launcher, hold paths with its fastest. Paths with a macro at either end are counted
# apart, since the macros' clock leads by design.
proc pair_skews {clock_name times} {
  global macro_masters endpoint_paths path_limit
  set clock [get_clocks $clock_name]
  set launch_pins [all_registers -clock $clock -clock_pins]
  set capture_pins [all_registers -clock $clock -data_pins]
  set result {paired 0 macro 0 unpaired {} late {} early {}}
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -from $launch_pins -to $capture_pins \
      -endpoint_path_count $endpoint_paths -unique_paths_to_endpoint -group_path_count $path_limit]
    if {[llength $ends] >= $path_limit} {
      error "$clock_name: $check paths reached the limit of $path_limit, so some endpoints were not read"
    }
    dict set result $check [llength $ends]
    foreach end $ends {
      set launch [[$end startpoint] instance]
      set capture [[$end endpoint] instance]
      if {[get_property $launch ref_name] in $macro_masters || [get_property $capture ref_name] in $macro_masters} {
        dict incr result macro
        continue
      }
      set launch [get_full_name $launch]
      set capture [get_full_name $capture]
      if {![dict exists $times $launch] || ![dict exists $times $capture]} {
        dict lappend result unpaired "$launch to $capture"
        continue
      }
      dict incr result paired
      set skew [expr {[dict get $times $capture] - [dict get $times $launch]}]
      set pair [list [expr {abs($skew)}] $launch $capture $check]
      set direction [expr {$skew >= 0 ? "late" : "early"}]
      if {[dict get $result $direction] eq "" || abs($skew) > [lindex [dict get $result $direction] 0]} {
        dict set result $direction $pair
      }
    }
  }
  return $result
}

# Report and limits
set failures {}
set lines [list "clock insertion delay and skew at the $corner corner ($process), [file tail $database], parasitics $parasitics" \
  "times in ps, each clock pin midway between early and late arrival" \
  "pair skew is the capture register's arrival minus the launch register's, on the worst setup and hold path\
    into each register endpoint ($endpoint_paths per endpoint), held to at most $max_skew ps either way" \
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

  # Spread over all sinks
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
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  lappend lines "info $clock_name spread over [llength $registers] registers [format %.1f $spread] ps,\
    earliest [lindex $earliest 1], latest [lindex $latest 1]"
  if {[dict get $found others]} {
    lappend lines "note $clock_name: [dict get $found others] clock pins of other sequential cells are not counted"
  }

  # Skew between the registers of each path
  set pairs [pair_skews $clock_name [dict get $found by_instance]]
  lappend lines "$clock_name paths read: [dict get $pairs setup] setup, [dict get $pairs hold] hold,\
    [dict get $pairs paired] between registers, [dict get $pairs macro] with a macro at one end not counted"
  if {[dict get $pairs paired] == 0} {
    lappend failures "$clock_name: no register-to-register path found"
  }
  if {[llength [dict get $pairs unpaired]]} {
    lappend failures "$clock_name: [llength [dict get $pairs unpaired]] paths with a register that has no clock arrival,\
      first [lindex [dict get $pairs unpaired] 0]"
  }
  foreach direction {early late} {
    set worst [dict get $pairs $direction]
    if {$worst eq ""} {
      lappend lines "info $clock_name no pair with capture $direction"
      continue
    }
    lassign $worst skew launch capture check
    set status [expr {$skew <= $max_skew ? "PASS" : "FAIL"}]
    set text "$clock_name pair skew [format %.1f $skew] ps, capture $direction, launch $launch, capture $capture, $check path"
    lappend lines "$status $text (at most $max_skew)"
    if {$status eq "FAIL"} {
      lappend failures "$text, over $max_skew ps"
    }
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
