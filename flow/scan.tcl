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

# Chains are cut from a serpentine walk over the placed flops of each clock, in bands of scan_band_height, so each
# chain is a compact piece of one or two bands. Lengths within a clock differ by one flop at most.
proc scan_stitch_chains {report_file} {
  global scan_chains scan_in_port scan_out_port scan_band_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($scan_band_height * $dbu)}]
  set report [open $report_file w]
  puts $report "chain clock length first last"
  set chain 0
  foreach {clock count} $scan_chains {
    set walk {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
      set inst [$block findInst [get_full_name $cell]]
      if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend walk [list $row $key $inst]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    set total [llength $walk]
    if {$total < $count} {
      error "clock $clock has $total scan flops for $count chains"
    }

    set start 0
    for {set piece 0} {$piece < $count} {incr piece} {
      set length [expr {$total / $count + ($piece < $total % $count ? 1 : 0)}]
      set flops {}
      foreach item [lrange $walk $start [expr {$start + $length - 1}]] {
        lappend flops [lindex $item 2]
      }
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

      # The RTL ties scan_out low. Its driver cone is removed once the port moves to the chain.
      set old_net [$out_term getNet]
      $out_term disconnect
      $out_term connect $net
      set dead [list $old_net]
      while {[llength $dead]} {
        set dead_net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        if {$dead_net eq "NULL" || [llength [$dead_net getBTerms]] > 0} {
          continue
        }
        set loads 0
        set drivers {}
        foreach iterm [$dead_net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads > 0} {
          continue
        }
        foreach driver $drivers {
          foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              lappend dead [$iterm getNet]
            }
          }
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $dead_net
      }

      puts $report "$chain $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
      incr chain
    }
  }
  close $report
  puts "scan: $chain chains stitched"
}
