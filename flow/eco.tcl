# ECO stage: timing on the extracted routed design, repair of what still misses, and the final database

set ::clock_tree_built 1
set ::env(STAGE_DB) $::env(RESULTS_DIR)/route/olf.odb
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $results_dir/eco
file mkdir $stage_dir
set block [ord::get_db_block]

# Parasitics of the routed design
proc extract_and_read {spef} {
  global stack_dir corner_libraries
  extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $spef
  }
}

define_process_corner -ext_model_index 0 X
extract_and_read $stage_dir/olf_before.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: before repair, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_before $hold_before]

# Register pins that an input reaches with less than eco_input_hold_margin of hold as the hand-off models see it,
# listed by flow/input_hold.tcl at each corner before this stage
set input_hold_ends {}
foreach corner $::env(ECO_INPUT_HOLD_CORNERS) {
  set file $stage_dir/input_hold_$corner.txt
  if {![file readable $file]} {
    error "cannot read $file"
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set name [lindex $line 0]
    if {$name ni $input_hold_ends} {
      lappend input_hold_ends $name
    }
  }
  close $channel
}
puts "eco: [llength $input_hold_ends] register pins below $eco_input_hold_margin ps of input hold without the input drivers"

# Repair
# Only the cells that repair adds or resizes may move. Every other cell is locked while the new ones are
# legalised, and the nets of the changed cells lose their wires and are routed again.
set repaired 0
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_margin || [llength $input_hold_ends]} {
  set repaired 1
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  # Hold, end by end
  # Repair over all ends pads every path that meets hold narrowly, hundreds of buffers for a dozen failing ends.
  # Each failing end gets one delay cell at its pin instead, for up to eco_hold_rounds rounds, and repair takes what
  # is left.
  for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    set ends [lmap path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 \
      -endpoint_path_count 1] {get_property $path endpoint}]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      insert_buffer -buffer_cell $eco_hold_cell -load_pins $end -buffer_name eco_hold -net_name eco_hold_net
    }
    puts "eco: hold round [expr {$round + 1}], a delay cell at each of [llength $ends] ends"
  }
  # Each input end that the hand-off models would show below their margin gets one delay cell at its pin too.
  foreach name $input_hold_ends {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin $name, listed for input hold"
    }
    insert_buffer -buffer_cell $eco_hold_cell -load_pins $pin -buffer_name eco_input_hold -net_name eco_input_hold_net
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  repair_timing -setup -setup_margin $eco_setup_margin

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {![$inst isFixed]} {
        lappend locked [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  detailed_placement
  foreach entry $locked {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }

  set rerouted {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed] cells added or changed, [dict size $rerouted] nets routed again"

  lassign [split $signal_layers -] bottom_layer top_layer
  set_thread_count $route_thread_count
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_end_iteration \
    -output_drc $stage_dir/route_drc.rpt -verbose 1
  filler_placement $fill_cells
  check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
  global_connect
  check_supply_pins
  if {![design_is_routed]} {
    error "nets left unrouted after the ECO"
  }
}

# The M2 keepouts beyond the stack end caps (flow/pdn.tcl) steered the routers of the route stage and of the
# repair above. They are no part of the layout, and the final database goes without them.
set keepouts 0
set keepout_height [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M2" && [$box getDY] < $keepout_height} {
    odb::dbObstruction_destroy $obstruction
    incr keepouts
  }
}
puts "eco: $keepouts M2 keepouts at the end caps removed"

# Results
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog $stage_dir/$design_name.v
write_verilog -include_pwr_gnd $stage_dir/${design_name}_power.v

if {$repaired} {
  extract_and_read $stage_dir/$design_name.spef
} else {
  file copy -force $stage_dir/olf_before.spef $stage_dir/$design_name.spef
}
set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $stage_dir/eco.rpt w]
puts $report [format "before: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]
puts $report [expr {$repaired ? "repaired: [llength $changed] cells added or changed, [dict size $rerouted] nets routed again" : "no repair: both slacks at or above the margins"}]
puts $report [format "after: setup %.1f ps, hold %.1f ps" $setup_after $hold_after]
close $report
tee -file $stage_dir/timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5}
puts [format "eco: after, worst setup slack %.1f ps, worst hold slack %.1f ps" $setup_after $hold_after]
