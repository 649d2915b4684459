# Scan insertion: flop swap after the floorplan, chains stitched by location after global placement

# Every plain flop becomes its scan twin with the enable on scan_en. The library has no scan flop with an asynchronous
# reset, so the synchronizer stages (DFFASRHQN) keep their cells and stay off the chains.
proc scan_swap_flops {} {
  global scan_flop_map scan_enable_port
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> cell suffix]} {
      continue
    }
    if {[dict exists $scan_flop_map $cell]} {
      set scan_master [[ord::get_db] findMaster [dict get $scan_flop_map $cell]_$suffix]
      if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
      }
      set name [$inst getName]
      set nets {}
      foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      dict for {pin net} $nets {
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $enable_net
      incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $cell] && ![string match DFFASRHQN* $cell]} {
      lappend refused "[$inst getName] ($master)"
    }
  }
  if {[llength $refused]} {
    error "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
  }
  puts "scan: $swapped flops swapped"
}

# Serpentine walk over items {x y payload} in bands of the given height, west to east in even bands
proc scan_serpentine {items band} {
  set walk {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend walk [list $row $key $payload]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]
  return [lmap item $walk {lindex $item 2}]
}

# Flops of one clock in placement order
proc scan_order_by_location {flops} {
  global scan_band_height
  set band [expr {round($scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set items {}
  foreach flop $flops {
    lappend items [list {*}[$flop getLocation] $flop]
  }
  return [scan_serpentine $items $band]
}

# Flops of one clock grouped by the leaf buffer of the tree above them, and within it by the clock gate that
# drives them, each group in placement order. A hop between two flops of one gated net sees almost no skew, and
# one between two gates under the same leaf buffer little more, so neither needs a hold delay.
proc scan_centroid_order {groups band} {
  set items {}
  dict for {name members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend items [list [expr {$x / $count}] [expr {$y / $count}] $name]
  }
  return [scan_serpentine $items $band]
}

proc scan_order_by_leaf {flops} {
  global scan_band_height
  set band [expr {round($scan_band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set leaves [dict create]
  foreach flop $flops {
    set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
    set gate [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
    set leaf $gate
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set parent [[[[$driver getInst] findITerm CLK] getNet] getFirstOutput]
      set leaf [expr {$parent eq "NULL" ? "none" : [[$parent getInst] getName]}]
    }
    dict set leaves $leaf $gate [concat [expr {[dict exists $leaves $leaf $gate] ? [dict get $leaves $leaf $gate] : {}}] $flop]
  }
  set leaf_flops [dict create]
  dict for {leaf gates} $leaves {
    dict set leaf_flops $leaf [concat {*}[dict values $gates]]
  }
  set order {}
  foreach leaf [scan_centroid_order $leaf_flops $band] {
    set gates [dict get $leaves $leaf]
    foreach gate [scan_centroid_order $gates $band] {
      lappend order {*}[scan_order_by_location [dict get $gates $gate]]
    }
  }
  return $order
}

# Removes the buffers, inverters and ties that drive only the given nets, and the nets themselves
proc scan_remove_dead {nets} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set removable 1
    foreach driver $drivers {
      if {![regexp {^(BUF|INV|HB|TIE)} [[$driver getMaster] getName]]} {
        set removable 0
      }
    }
    if {!$removable} {
      continue
    }
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  return $removed
}

# Chains are cut from a walk over the scan flops of each clock, in the order that order_proc gives, so each chain is a
# compact piece of the walk. Lengths within a clock differ by one flop at most. Any earlier stitching is undone first.
proc scan_stitch_chains {report_file {order_proc scan_order_by_location}} {
  global scan_chains scan_in_port scan_out_port
  set block [ord::get_db_block]
  set report [open $report_file w]
  puts $report "chain clock length first last"
  set chain 0
  set old_nets {}
  foreach {clock count} $scan_chains {
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        lappend old_nets [$si getNet]
        $si disconnect
      }
      lappend flops $inst
    }
    set walk [$order_proc $flops]
    set total [llength $walk]
    if {$total < $count} {
      error "clock $clock has $total scan flops for $count chains"
    }

    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
      set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
      set flops [lrange $walk $start [expr {$start + $length - 1}]]
      incr start $length

      set in_term [$block findBTerm "$scan_in_port\[$chain\]"]
      set out_term [$block findBTerm "$scan_out_port\[$chain\]"]
      if {$in_term eq "NULL" || $out_term eq "NULL"} {
        error "no scan ports for chain $chain"
      }
      set pin_box [$in_term getBBox]
      lassign [[lindex $flops 0] getLocation] first_x first_y
      lassign [[lindex $flops end] getLocation] last_x last_y
      set first_distance [expr {abs($first_x - [$pin_box xMin]) + abs($first_y - [$pin_box yMin])}]
      set last_distance [expr {abs($last_x - [$pin_box xMin]) + abs($last_y - [$pin_box yMin])}]
      if {$last_distance < $first_distance} {
        set flops [lreverse $flops]
      }

      set net [$in_term getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
        $in_term connect $net
      }
      foreach flop $flops {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          $output connect $net
        }
      }

      # The RTL ties scan_out low. Its driver cone, or the end of an earlier chain, is removed once the port moves.
      # A port that already has its buffer keeps it, and the buffer takes the new end of the chain, since the
      # last flop also drives functional logic.
      set port_net [$out_term getNet]
      set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
      if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        lappend old_nets [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $net
      } else {
        lappend old_nets $port_net
        $out_term disconnect
        $out_term connect $net
      }

      puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
      incr chain
    }
  }
  close $report
  set removed [scan_remove_dead $old_nets]
  puts "scan: $chain chains stitched, $removed cells of earlier scan wiring removed"
}
