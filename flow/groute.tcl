# Global-routing stage: routes on the gcell grid, antennas, congestion and timing on the routes

# The tree is in the database, so the SDC is read with propagated clocks and port budgets on the mean arrival.
set ::clock_tree_built 1
set ::env(STAGE_DB) $::env(RESULTS_DIR)/cts/olf.odb
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $results_dir/groute
file mkdir $stage_dir
set block [ord::get_db_block]

# Global routing
# A route with overflow is kept, so that the congestion report and the picture show where it sits. Overflow is
# read from overflow.rpt before the design goes on to detailed routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The database keeps the congestion markers of the global route at placement. A route without overflow stores none,
# and the report would then list the old ones, so they are removed first.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
file delete -force $stage_dir/congestion.rpt
tee -file $stage_dir/overflow.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $stage_dir/congestion.rpt]
# With no overflow the router writes no report, and the picture reads an empty one.
if {![file exists $stage_dir/congestion.rpt]} {
  close [open $stage_dir/congestion.rpt w]
}

# Congestion map
# Each gcell's used and whole tracks, summed over the horizontal and over the vertical routing layers, as the global
# router left them in the database right after routing. The overflow itself is counted against fewer tracks, after
# the layer adjustments, and listed in congestion.rpt. flow/congestion_picture.py draws the map from both files.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 0]] getRoutingLevel] &&
      [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]} {
    lappend routing_layers $layer
  }
}
set map [open $stage_dir/congestion.csv w]
puts $map "x0,y0,x1,y1,h_usage,h_capacity,v_usage,v_capacity"
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set sums {h_usage 0 h_capacity 0 v_usage 0 v_capacity 0}
    foreach layer $routing_layers {
      set side [expr {[$layer getDirection] eq "HORIZONTAL" ? "h" : "v"}]
      dict incr sums ${side}_usage [expr {int([$grid getUsage $layer $i $j])}]
      dict incr sums ${side}_capacity [expr {int([$grid getCapacity $layer $i $j])}]
    }
    puts $map [join [list [lindex $grid_x $i] [lindex $grid_y $j] [lindex $grid_x [expr {$i + 1}]] \
      [lindex $grid_y [expr {$j + 1}]] {*}[dict values $sums]] ,]
  }
}
close $map

# Antennas
set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas -ratio_margin $antenna_ratio_margin
  set antenna_violations [check_antennas -report_file $stage_dir/antenna.rpt]
}
puts "groute: $antenna_violations antenna violations"
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules after repair"
}

# Parasitics of the routes
estimate_parasitics -global_routing

# Constraints after the tree
# With the port budgets on the tree's mean arrival, the timer also lists inputs that drive nothing (htrans[0] and
# some hwdata bits) as unconstrained endpoints. Those ports are dropped from the findings, and any other finding
# stops the stage.
tee -variable problems {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
set findings {}
foreach line [split $problems \n] {
  if {![regexp {^\s+(\S+)} $line -> name]} {
    continue
  }
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    continue
  }
  lappend findings $name
}
if {[llength $findings]} {
  puts $problems
  error "constraints leave [llength $findings] endpoints unconstrained or registers unclocked: [lrange $findings 0 9]"
}

# Timing on global routes
tee -file $stage_dir/clock_tree.rpt {report_clock_skew -setup -scenes slow}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_skew -hold -scenes fast}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_latency -scenes slow}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_latency -scenes fast}
tee -file $stage_dir/timing.rpt {report_worst_slack -max}
tee -append -file $stage_dir/timing.rpt {report_tns -max}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min}
tee -append -file $stage_dir/timing.rpt {report_tns -min}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5}

# Results
write_guides $stage_dir/$design_name.guide
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
