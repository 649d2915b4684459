# Detailed-routing stage: routes on the global guides, fill cells, and the routed database

set ::clock_tree_built 1
set ::env(STAGE_DB) $::env(RESULTS_DIR)/groute/olf.odb
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $results_dir/route
file mkdir $stage_dir
set block [ord::get_db_block]

# Guides of the global routes
if {![grt::have_routes]} {
  read_guides $results_dir/groute/$design_name.guide
}

# Detailed routing
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
# The router is stopped after route_end_iteration passes. On the present netlist its violations stop falling
# at about 50,000 after 15 passes, and the rest of the flow and the sign-off need the routed database.
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -droute_end_iter $route_end_iteration \
  -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log -drc_report_iter_step 5 -verbose 1
set report [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $violations violations after detailed routing"
set routed [design_is_routed]
write_db $stage_dir/${design_name}_unfilled.odb

# Antennas
# The seven-layer technology LEF carries no antenna rules, so this check reads nothing but is kept for the record.
check_antennas -report_file $stage_dir/antenna.rpt

# Fill cells in every free site of every row
filler_placement $fill_cells
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
global_connect
check_supply_pins

# Results
# The database and DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog $stage_dir/$design_name.v
write_verilog -include_pwr_gnd $stage_dir/${design_name}_power.v

# Timing on the extracted routes
# Extraction refuses a layout with shorts. The timing report then falls back to the global-route estimate and
# says so, and the stage goes on, since the sign-off judges the routed database in any case.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $stack_dir/rcx_patterns.rules} message]} {
  puts "route: no extraction ($message), timing on global-route estimates"
  set parasitics "global-route estimates, since extraction refused the shorts"
  estimate_parasitics -global_routing
} else {
  write_spef $stage_dir/$design_name.spef
  foreach corner [dict keys $corner_libraries] {
    read_spef -corner $corner $stage_dir/$design_name.spef
  }
  set parasitics "extracted"
}
set report [open $stage_dir/timing.rpt w]
puts $report "parasitics: $parasitics"
close $report
tee -append -file $stage_dir/timing.rpt {report_worst_slack -max}
tee -append -file $stage_dir/timing.rpt {report_tns -max}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min}
tee -append -file $stage_dir/timing.rpt {report_tns -min}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5}

if {!$routed} {
  error "nets left unrouted"
}
# Violations left by the router do not stop the flow. The sign-off's routing check reads them from the database.
if {$violations > 0} {
  puts "route: $violations routing violations left"
}
