# olf's abstract placed in a parent outline with a stand-in for the reference cache in the notch

source [file join [file dirname [info script]] .. flow settings.tcl]

set report_lines {}
set failures 0
proc finding {good text} {
  global report_lines failures
  if {$good} {
    lappend report_lines "ok   $text"
  } else {
    lappend report_lines "FAIL $text"
    incr failures
  }
}
proc write_report {} {
  global report_lines failures
  if {$failures == 0} {
    lappend report_lines "parent placement passed"
  }
  set out [open $::env(CHECK_REPORT) w]
  puts $out [join $report_lines \n]
  close $out
  puts [join $report_lines \n]
}

# Technology, a cell library for the rows, the abstract and the stand-in
read_lef $stack_tech_lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(CHECK_ABSTRACT)
read_lef $::env(CHECK_STANDIN_LEF)
read_verilog $::env(CHECK_PARENT_NETLIST)
link_design olf_parent

set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set top_level 7
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
finding [expr {[llength $routing] == $top_level && [lindex $routing end] eq "M7"}] "parent routes on $routing"

# Shapes of the abstract as read
set olf [[ord::get_db] findMaster olf]
set shapes 0
set above {}
foreach mterm [$olf getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
        lappend above [$mterm getName]
      }
    }
  }
}
foreach box [$olf getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_level} {
    lappend above OBS
  }
}
finding [expr {$shapes == $::env(CHECK_PIN_SHAPES)}] "abstract read with $shapes pin shapes of $::env(CHECK_PIN_SHAPES)"
finding [expr {[llength $above] == 0}] "no abstract shape above M7 or off a routing layer [lrange $above 0 2]"

# Parent outline
set side [expr {[$olf getWidth] / double($dbu)}]
set half [expr {$side / 2.0}]
set gap $::env(CHECK_NOTCH_GAP)
set margin 10.8
set die [expr {$side + 2 * $margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die $die] -core_area [list 0 0 $die $die]
place_inst -name u_olf -location [list $margin $margin] -status FIRM
place_inst -name u_cache -location [list [expr {$margin + $half + $gap}] [expr {$margin + $half + $gap}]] -status FIRM

# Placed shapes by layer: {layer {x0 y0 x1 y1}} in database units
proc placed_shapes {inst} {
  set transform [$inst getTransform]
  set found {}
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    lappend found [list [[$box getTechLayer] getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
  }
  return $found
}

set block [ord::get_db_block]
set olf_inst [$block findInst u_olf]
set cache_inst [$block findInst u_cache]
set olf_shapes [placed_shapes $olf_inst]
set cache_shapes [placed_shapes $cache_inst]

# No overlap of any olf shape with the stand-in, layer by layer, nor of the stand-in with the L
set overlaps 0
foreach olf_shape $olf_shapes {
  lassign $olf_shape layer box
  lassign $box ax0 ay0 ax1 ay1
  foreach cache_shape $cache_shapes {
    lassign $cache_shape cache_layer cache_box
    lassign $cache_box bx0 by0 bx1 by1
    if {$layer eq $cache_layer && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      incr overlaps
    }
  }
}
finding [expr {$overlaps == 0}] "$overlaps olf shapes overlap the stand-in in the notch"

set origin_x [expr {round($margin * $dbu)}]
set origin_y [expr {round($margin * $dbu)}]
set side_dbu [$olf getWidth]
set half_dbu [expr {$side_dbu / 2}]
set cache_box [$cache_inst getBBox]
finding [expr {[$cache_box xMin] >= $origin_x + $half_dbu && [$cache_box yMin] >= $origin_y + $half_dbu \
  && [$cache_box xMax] <= $origin_x + $side_dbu && [$cache_box yMax] <= $origin_y + $side_dbu}] \
  "stand-in of [format %.2f [expr {([$cache_box xMax] - [$cache_box xMin]) / double($dbu)}]] um lies inside the notch"

# Every pin on the placed L's outline, every shape inside the L
set off_edge {}
set outside {}
foreach mterm [$olf getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x0 [expr {[$box xMin] + $origin_x}]
      set y0 [expr {[$box yMin] + $origin_y}]
      set x1 [expr {[$box xMax] + $origin_x}]
      set y1 [expr {[$box yMax] + $origin_y}]
      set west [expr {$x0 == $origin_x}]
      set south [expr {$y0 == $origin_y}]
      set east [expr {$x1 == $origin_x + $side_dbu && $y1 <= $origin_y + $half_dbu}]
      set north [expr {$y1 == $origin_y + $side_dbu && $x1 <= $origin_x + $half_dbu}]
      set notch_east [expr {$x1 == $origin_x + $half_dbu && $y0 >= $origin_y + $half_dbu}]
      set notch_north [expr {$y1 == $origin_y + $half_dbu && $x0 >= $origin_x + $half_dbu}]
      if {$west + $south + $east + $north + $notch_east + $notch_north != 1} {
        lappend off_edge [$mterm getName]
      }
    }
  }
}
foreach shape $olf_shapes {
  lassign [lindex $shape 1] x0 y0 x1 y1
  if {$x0 < $origin_x || $y0 < $origin_y || $x1 > $origin_x + $side_dbu || $y1 > $origin_y + $side_dbu \
    || ($x1 > $origin_x + $half_dbu && $y1 > $origin_y + $half_dbu)} {
    lappend outside [lindex $shape 0]
  }
}
finding [expr {[llength $off_edge] == 0}] "[llength $off_edge] pin shapes off the outline's edges [lrange $off_edge 0 2]"
finding [expr {[llength $outside] == 0}] "[llength $outside] olf shapes outside the L"

write_report
if {$failures} {
  error "parent placement check found $failures faults"
}
