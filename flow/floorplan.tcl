# Floorplan stage: outline, macros, taps, power grid, pins and scan flops

source [file join [file dirname [info script]] setup.tcl]
check_constraints
set stage_dir $results_dir/floorplan
file mkdir $stage_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000) / 1000.0}]
}

# Outline side from the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core is the L inside a margin m, so its area is (S - 2m)^2 - (S/2)^2. S is solved from that and rounded up
# to the floorplan grid, which keeps every flush macro edge on rows and M4 tracks.
set needed_core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set m $core_margin
set exact_side [expr {(4.0 * $m + sqrt(4.0 * $m * $m + 3.0 * $needed_core_area)) * 2.0 / 3.0}]
set side [snap $exact_side $floorplan_grid]
if {$outline_side ne ""} {
  set side $outline_side
}
set half [expr {$side / 2.0}]
puts [format "outline: cells %.1f um2, macros %.1f um2, S %.2f um (exact %.2f), arm %.2f um" \
  $cell_area $macro_area $side $exact_side [expr {$half - 2 * $m}]]

# Die and core
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$side - $m}]
set core_y1 [expr {$side - $m}]
set arm_x1 [expr {$half - $m}]
set arm_y1 [expr {$half - $m}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $side 0 $side $half $half $half $half $side 0 $side] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $arm_y1 $arm_x1 $arm_y1 \
    $arm_x1 $core_y1 $core_x0 $core_y1]
source $stack_dir/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Notch
create_blockage -region [list $arm_x1 $arm_y1 $core_x1 $core_y1]
set notch_box [list [expr {round($half * $dbu)}] [expr {round($half * $dbu)}] \
  [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}

# Macros by kind
set macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {$master eq "fakeram7_256x256" && [string match *luma* $name]} {
    dict lappend macros luma $name
  } elseif {$master eq "fakeram7_256x256" && [string match *chroma* $name]} {
    dict lappend macros chroma $name
  } elseif {$master eq "fakeregfile_64x64"} {
    dict lappend macros current $name
  } elseif {$master eq "fakeram7_128x64"} {
    dict lappend macros flags $name
  } else {
    error "macro $name ($master) has no place in the floorplan"
  }
}
foreach {kind count} {luma 2 chroma 2 current 2 flags 1} {
  if {![dict exists $macros $kind] || [llength [dict get $macros $kind]] != $count} {
    error "expected $count $kind macros"
  }
  dict set macros $kind [lmap name [lsort [dict get $macros $kind]] {$block findInst $name}]
}
lassign [dict get $macros luma] luma_p0 luma_p1
lassign [dict get $macros chroma] chroma_p0 chroma_p1
lassign [dict get $macros current] current0 current1
set flags [lindex [dict get $macros flags] 0]
set ram_width [expr {[[$luma_p0 getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[$luma_p0 getMaster] getHeight] / double($dbu)}]

# Luma row buffers, northwest, back to back and flush with the north edge. Their pins face outward.
set luma_x [snap [expr {$core_x0 + $pin_channel}] $floorplan_grid]
set luma_y [expr {$core_y1 - $ram_height}]
place_macro -macro_name [$luma_p0 getName] -location [list $luma_x $luma_y] -orientation R0 -exact
place_macro -macro_name [$luma_p1 getName] -location [list [expr {$luma_x + $ram_width}] $luma_y] \
  -orientation MY -exact
set luma_east_channel [expr {$arm_x1 - $luma_x - 2 * $ram_width}]
if {$luma_east_channel < $pin_channel} {
  error [format "luma east channel %.2f um is under %.1f um" $luma_east_channel $pin_channel]
}

# Chroma row buffers, south arm, pin to pin around the hub channel, the far one flush with the east edge
set chroma_far_x [expr {$core_x1 - $ram_width}]
set chroma_near_x [expr {$chroma_far_x - $shared_channel - $ram_width}]
place_macro -macro_name [$chroma_p1 getName] -location [list $chroma_far_x $core_y0] -orientation R0 -exact
place_macro -macro_name [$chroma_p0 getName] -location [list $chroma_near_x $core_y0] -orientation MY -exact
if {$chroma_near_x < $arm_x1} {
  error [format "near chroma buffer starts at %.2f um, west of the south arm's east half" $chroma_near_x]
}

# Current stores, flush with the west edge of the elbow and facing into it, one each side of the clock pins
set store_height [expr {[[$current0 getMaster] getHeight] / double($dbu)}]
set elbow_middle [expr {($core_y0 + $arm_y1) / 2.0}]
set store_low_y [snap [expr {$elbow_middle - $current_store_gap / 2.0 - $store_height}] 0.048]
set store_high_y [snap [expr {$elbow_middle + $current_store_gap / 2.0}] 0.048]
place_macro -macro_name [$current0 getName] -location [list $core_x0 $store_low_y] -orientation MY -exact
place_macro -macro_name [$current1 getName] -location [list $core_x0 $store_high_y] -orientation MY -exact
if {$store_low_y - $core_y0 < $edge_keepout} {
  error "lower current store is less than $edge_keepout um from the south edge"
}

# Flag store: at the centre of the elbow, pins facing the current stores, or flush with the south edge of the
# elbow, west of the datapath, its pins facing the corner under the current stores.
set flags_width [expr {[[$flags getMaster] getWidth] / double($dbu)}]
set flags_height [expr {[[$flags getMaster] getHeight] / double($dbu)}]
set store_width [expr {[[$current0 getMaster] getWidth] / double($dbu)}]
if {$flag_store_place eq "south"} {
  set flags_x [snap [expr {$core_x0 + $store_width + $shared_channel}] $floorplan_grid]
  set flags_y $core_y0
} else {
  set flags_x [snap [expr {($core_x0 + $arm_x1 - $flags_width) / 2.0}] $floorplan_grid]
  set flags_y [snap [expr {$elbow_middle - $flags_height / 2.0}] 0.048]
  if {$flags_x - $core_x0 - $store_width < $shared_channel} {
    error "flag store and current stores share a channel under $shared_channel um"
  }
}
place_macro -macro_name [$flags getName] -location [list $flags_x $flags_y] -orientation R0 -exact

# Macro legality
set placed_macros [concat {*}[dict values $macros]]
foreach macro $placed_macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] / double($dbu) + 0.001}]
  set y0 [expr {[$box yMin] / double($dbu) + 0.001}]
  set x1 [expr {[$box xMax] / double($dbu) - 0.001}]
  set y1 [expr {[$box yMax] / double($dbu) - 0.001}]
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1 || ($x1 > $arm_x1 && $y1 > $arm_y1)} {
    error "[$macro getName] lies outside the L core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$macro getName] overlaps [$other getName]"
    }
  }
  $macro setPlacementStatus FIRM
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
source [file join [file dirname [info script]] pins.tcl]

# Scan flops
source [file join [file dirname [info script]] scan.tcl]
scan_swap_flops

# Supply connections
global_connect
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Utilization over the L
set core_area [expr {pow($core_x1 - $core_x0, 2) - pow($half, 2)}]
puts [format "die %.2f um square, L core %.1f um2, utilization %.1f %%" \
  $side $core_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Results
write_db $stage_dir/$design_name.odb
write_def $stage_dir/$design_name.def
write_verilog $stage_dir/$design_name.v
