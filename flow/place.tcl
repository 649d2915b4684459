# Placement stage: global placement, scan chains, repair and detailed placement

set ::env(STAGE_DB) $::env(RESULTS_DIR)/floorplan/olf.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
set stage_dir $results_dir/place
file mkdir $stage_dir
set block [ord::get_db_block]

# Inner corner
# Every bus between an arm and the elbow passes the inner corner, and the congestion map at global placement shows
# it as the hot spot. A partial blockage there thins out the cells during global placement and leaves their tracks
# to the buses. It is removed before legalization, which counts the taps and endcaps under it as illegal.
set dbu [$block getDbUnitsPerMicron]
set half [expr {[[$block getDieArea] dx] / 2.0 / $dbu}]
set corner [expr {$half - $core_margin}]
set corner_low [expr {$corner - $corner_blockage_size}]
set corner_high [expr {$corner + $corner_blockage_size}]
set corner_blockages [list \
  [create_blockage -region [list $corner_low $corner_low $corner $corner_high] -max_density $corner_blockage_density] \
  [create_blockage -region [list $corner $corner_low $corner_high $corner] -max_density $corner_blockage_density]]
if {$elbow_blockage_density < 100} {
  lappend corner_blockages [create_blockage -region [list $core_margin $core_margin $corner_low $corner_low] \
    -max_density $elbow_blockage_density]
}

# Hub channel
# The two chroma row buffers face each other across the channel that holds their hub registers. Logic that the
# placer adds there, such as lanes, sends its wires out through the channel's mouth over the macro, where only M6
# runs across, and global routing overflows at the macro's edges. A partial blockage keeps the channel to the hub
# during global placement, but for a strip of hub_strip next to each macro's pins, where the hub registers sit;
# it goes with the others before legalization.
if {$hub_channel_blockage_density < 100} {
  set near [[$block findInst u_rowbuf_chroma_p0.u_ram] getBBox]
  set far [[$block findInst u_rowbuf_chroma_p1.u_ram] getBBox]
  lappend corner_blockages [create_blockage -region [list [expr {[$near xMax] / double($dbu) + $hub_strip}] \
    [expr {[$near yMin] / double($dbu)}] [expr {[$far xMin] / double($dbu) - $hub_strip}] \
    [expr {[$near yMax] / double($dbu)}]] -max_density $hub_channel_blockage_density]
}

# Strip of the south arm above the chroma row buffers
# Every wire between the east of the south arm and the elbow passes the neck between the near macro's top and the
# notch. A partial blockage over the strip above the macros keeps the datapath from spreading east of the neck.
if {$arm_strip_blockage_density < 100} {
  set near [[$block findInst u_rowbuf_chroma_p0.u_ram] getBBox]
  lappend corner_blockages [create_blockage -region [list [expr {[$near xMin] / double($dbu)}] \
    [expr {[$near yMax] / double($dbu)}] [expr {[[$block getCoreArea] xMax] / double($dbu)}] $corner] \
    -max_density $arm_strip_blockage_density]
}

# Global placement
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_placement {*}[expr {$place_timing_driven ? "-timing_driven" : ""}] -routability_driven -density $place_density \
  -routability_max_density $routability_max_density -routability_target_rc_metric $routability_target \
  -random_seed $place_seed
write_def $stage_dir/${design_name}_global.def
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}

# Congestion at global placement
estimate_parasitics -placement
global_route -allow_congestion -congestion_report_file $stage_dir/congestion_global_placement.rpt

# Scan chains
scan_stitch_chains $stage_dir/scan_chains.txt

# Port buffers
# Each switching port gets a buffer of its own next to its pin, so that the port's load and drive are those of one
# known cell. Clock inputs are left to the tree and constant ports need none.
buffer_ports -inputs -outputs
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Repair and legalize
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Setup repair on the legal placement
# Placement leaves some long lane adders on small cells that drive spread-out loads. Resizing and buffering fixes
# them without touching the logic, and the clock-tree stage repairs again with real clocks.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt

# Supply connections of the new cells
global_connect
check_supply_pins

# Timing after placement
estimate_parasitics -placement
check_constraints
tee -file $stage_dir/unconstrained.rpt {report_checks -unconstrained -format end -group_path_count 100000}
tee -file $stage_dir/timing.rpt {report_worst_slack -max}
tee -append -file $stage_dir/timing.rpt {report_tns -max}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min}
tee -append -file $stage_dir/timing.rpt {report_tns -min}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay max -scenes slow -group_path_count 5}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay min -scenes fast -group_path_count 5}
report_design_area

# Results
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog $stage_dir/$design_name.v
