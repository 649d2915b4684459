# Clock leaf balance after the tree is built, timed on global routes
#
# A leaf is a cell of the clock tree that drives registers: a clock gate copy or a buffer of the tree. The tree
# builder balances the clock at the registers by its own delay model, and timed on global routes at SS the
# registers behind one leaf still arrive up to about 20 ps from those behind another. A leaf's own delay follows
# its load and its cell: ICGx1 to ICGx4 reach one or two registers a few ps sooner than ICGx5 does, and the DC
# gates reach 12 to 24 registers 10 to 14 ps sooner than ICGx5 does.
#
# Each leaf is timed with each cell of its family in its place, the cells whose clock input loads the tree alike:
# the mean late arrival at its registers and the slowest slew there. A leaf that even its slowest cell leaves more
# than lift_window below the registers' median is also timed with each lift cell in front of its clock input; behind
# a lift cell it loads only that cell, so it may then take any cell of its kind. The trial lift is taken out again
# before the next leaf. A leaf is lifted only while its registers stay within max_levels cells of the clock port.
# The target is the arrival at which the leaves' means spread least when each leaf takes its option nearest to it,
# and each leaf then takes that option. The cells are then legalised and routed globally again, and a second round
# times the leaves with every choice in place, since a lift cell loads the tree above it less than the leaf did and
# legalising moves it off its leaf: each leaf takes the cell of its family, and a lifted leaf also the lift cell of
# the lift's family, nearest to the same target.
#
# Arrivals are late arrivals at SS, on global routes made before the call. Returns the changed and new cells.

proc clock_balance_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_balance: [$net getName] has no driver"
    }
    incr depth
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      error "clock_balance: [$inst getName] is no buffer or gate of the clock tree"
    }
    set net [$input getNet]
  }
  return $depth
}

# Mean late arrival and slowest slew over pins
proc clock_balance_time {pins} {
  set sum 0.0
  set slew 0.0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    set pin_slew [get_property $pin slew_max_rise]
    if {![string is double -strict $time] || ![string is double -strict $pin_slew]} {
      error "clock_balance: no arrival or slew at [get_full_name $pin]"
    }
    set sum [expr {$sum + $time}]
    set slew [expr {max($slew, $pin_slew)}]
  }
  list [expr {$sum / [llength $pins]}] $slew
}

# Options of one leaf: {lift cell mean slew}, lift empty for none
proc clock_balance_options {name pins cells lift_cell max_slew} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set original [[$inst getMaster] getName]
  set options {}
  foreach cell $cells {
    replace_cell [get_cells $name] [get_lib_cells */$cell]
    lassign [clock_balance_time $pins] mean slew
    lappend options [list $lift_cell $cell $mean $slew]
  }
  replace_cell [get_cells $name] [get_lib_cells */$original]
  set original_slew [lindex [lsearch -inline -index 1 $options $original] 3]
  set limit [expr {$original_slew eq "" ? $max_slew : max($max_slew, $original_slew)}]
  lmap option $options {expr {[lindex $option 3] <= $limit ? $option : [continue]}}
}

# Every cell of the families that are of the same kind as a cell, gates or buffers
proc clock_balance_kind {families master} {
  set prefix [expr {[string match ICG* $master] ? "ICG*" : "BUF*"}]
  set cells {}
  foreach family $families {
    if {[string match $prefix [lindex $family 0]]} {
      lappend cells {*}$family
    }
  }
  return $cells
}

proc clock_balance_nearest {options target} {
  set best {}
  foreach option $options {
    if {$best eq "" || abs([lindex $option 2] - $target) < abs([lindex $best 2] - $target)} {
      set best $option
    }
  }
  return $best
}

proc clock_balance_leaves {clock_name register_masters families lift_cells max_slew max_levels lift_window step \
  report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Leaves and their registers
  set leaves {}
  set kinds {}
  set times {}
  set others 0
  foreach pin [all_registers -rise_clock [get_clocks $clock_name] -clock_pins] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || ![regexp $register_masters [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock_balance: the clock net of [get_full_name $pin] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend times [get_property $pin arrival_max_rise]
    if {[$inst isDoNotTouch]} {
      incr others
      continue
    }
    set family {}
    foreach cells $families {
      if {$master in $cells} {
        set family $cells
      }
    }
    if {$family eq ""} {
      incr others
      continue
    }
    dict set kinds [$inst getName] $family
    dict lappend leaves [$inst getName] $pin
  }
  if {[dict size $leaves] == 0} {
    error "clock_balance: no leaf of $clock_name to balance"
  }
  set sorted [lsort -real $times]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]

  # Options in place
  set options {}
  set means_before {}
  dict for {name pins} $leaves {
    set cells [dict get $kinds $name]
    dict set options $name [clock_balance_options $name $pins $cells {} $max_slew]
    lappend means_before [lindex [clock_balance_time $pins] 0]
  }

  # Options with a lift cell, for leaves that no cell of their family brings near the median
  set lift_candidates 0
  set level_bound 0
  dict for {name pins} $leaves {
    set slowest [tcl::mathfunc::max {*}[lmap option [dict get $options $name] {lindex $option 2}]]
    if {$slowest >= $median - $lift_window} {
      continue
    }
    incr lift_candidates
    set deepest 0
    foreach pin $pins {
      set deepest [expr {max($deepest, [clock_balance_depth [$block findITerm [get_full_name $pin]]])}]
    }
    if {$deepest >= $max_levels} {
      incr level_bound
      continue
    }
    set inst [$block findInst $name]
    set input [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? "CLK" : "A"}]
    set cells [clock_balance_kind $families [[$inst getMaster] getName]]
    set iterm [$inst findITerm $input]
    set parent [$iterm getNet]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [lindex $lift_cells 0] -load_pins [get_pins $name/$input] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_trial \
      -net_name clock_trial_net
    set lift [[[$iterm getNet] getFirstOutput] getInst]
    foreach lift_cell $lift_cells {
      replace_cell [get_cells [$lift getName]] [get_lib_cells */$lift_cell]
      dict lappend options $name {*}[clock_balance_options $name $pins $cells $lift_cell $max_slew]
    }

    # The trial lift goes again, and the leaf is back on its net
    set lift_net [$iterm getNet]
    $iterm disconnect
    odb::dbInst_destroy $lift
    odb::dbNet_destroy $lift_net
    $iterm connect $parent
  }

  # Target
  set all_means {}
  dict for {name leaf_options} $options {
    foreach option $leaf_options {
      lappend all_means [lindex $option 2]
    }
  }
  set best_target {}
  set best_spread {}
  for {set target [tcl::mathfunc::min {*}$all_means]} {$target <= [tcl::mathfunc::max {*}$all_means]} \
    {set target [expr {$target + $step}]} {
    set low Inf
    set high -Inf
    dict for {name leaf_options} $options {
      set mean [lindex [clock_balance_nearest $leaf_options $target] 2]
      set low [expr {min($low, $mean)}]
      set high [expr {max($high, $mean)}]
    }
    set spread [expr {$high - $low}]
    if {$best_spread eq "" || $spread < $best_spread - 1e-6 ||
        (abs($spread - $best_spread) <= 1e-6 && abs($target - $median) < abs($best_target - $median))} {
      set best_spread $spread
      set best_target $target
    }
  }

  # Apply, then a second round on the leaves' options timed again in place
  set changed {}
  set lifts {}
  set lifted_leaves {}
  dict for {name leaf_options} $options {
    lassign [clock_balance_nearest $leaf_options $best_target] lift_cell cell
    set inst [$block findInst $name]
    if {$lift_cell ne ""} {
      set input [expr {[string match ICG* [[[$block findInst $name] getMaster] getName]] ? "CLK" : "A"}]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $lift_cell -load_pins [get_pins $name/$input] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_lift \
        -net_name clock_lift_net
      set lift [[[$inst findITerm $input] getNet] getFirstOutput]
      if {$lift eq "NULL" || [[[$lift getInst] getMaster] getName] ne $lift_cell} {
        error "clock_balance: no $lift_cell in front of $name/$input"
      }
      lappend lifts [$lift getInst]
      lappend lifted_leaves $name
      dict set changed [[$lift getInst] getName] 1
    }
    if {$cell ne [[$inst getMaster] getName]} {
      replace_cell [get_cells $name] [get_lib_cells */$cell]
      dict set changed $name 1
    }
  }
  # Second round, on the legalised cells and new global routes. A lifted leaf may also take another lift cell of
  # the lift cell's family.
  detailed_placement
  global_route -allow_congestion
  estimate_parasitics -global_routing
  set resized 0
  dict for {name pins} $leaves {
    set inst [$block findInst $name]
    set cells [dict get $kinds $name]
    set lift_cells_now {{}}
    if {$name in $lifted_leaves} {
      set cells [clock_balance_kind $families [[$inst getMaster] getName]]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set lift [[[[$inst findITerm $input] getNet] getFirstOutput] getInst]
      set lift_original [[$lift getMaster] getName]
      set lift_cells_now [list $lift_original]
      foreach family $families {
        if {$lift_original in $family} {
          set lift_cells_now $family
        }
      }
    }
    set leaf_options {}
    foreach lift_cell $lift_cells_now {
      if {$lift_cell ne ""} {
        replace_cell [get_cells [$lift getName]] [get_lib_cells */$lift_cell]
      }
      lappend leaf_options {*}[clock_balance_options $name $pins $cells $lift_cell $max_slew]
    }
    lassign [clock_balance_nearest $leaf_options $best_target] lift_cell cell
    if {$lift_cell ne ""} {
      replace_cell [get_cells [$lift getName]] [get_lib_cells */$lift_cell]
      if {$lift_cell ne $lift_original} {
        incr resized
      }
    }
    if {$cell ne "" && $cell ne [[$inst getMaster] getName]} {
      replace_cell [get_cells $name] [get_lib_cells */$cell]
      dict set changed $name 1
      incr resized
    }
  }

  # Report
  set means_after {}
  set counts {}
  dict for {name pins} $leaves {
    lappend means_after [lindex [clock_balance_time $pins] 0]
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  set low_before [tcl::mathfunc::min {*}$means_before]
  set high_before [tcl::mathfunc::max {*}$means_before]
  set low_after [tcl::mathfunc::min {*}$means_after]
  set high_after [tcl::mathfunc::max {*}$means_after]
  set report [open $report_file w]
  puts $report "clock $clock_name: [dict size $leaves] leaves balanced, $others registers behind other cells left as they are"
  puts $report [format "median late arrival at SS %.1f ps, target %.1f ps" $median $best_target]
  puts $report [format "leaf means before: %.1f to %.1f ps (spread %.1f); after: %.1f to %.1f ps (spread %.1f)" \
    $low_before $high_before [expr {$high_before - $low_before}] $low_after $high_after [expr {$high_after - $low_after}]]
  puts $report "leaves more than $lift_window ps early with every cell: $lift_candidates, of which $level_bound at the\
    level limit; lift cells put in: [llength $lifts]; cells changed in the second round: $resized"
  puts $report "leaf cells after: $counts"
  close $report
  puts [format "clock_balance: leaf means %.1f to %.1f ps before, %.1f to %.1f after (target %.1f), %d lift cells,\
    %d cells changed" $low_before $high_before $low_after $high_after $best_target [llength $lifts] [dict size $changed]]
  return [lmap name [dict keys $changed] {$block findInst $name}]
}
