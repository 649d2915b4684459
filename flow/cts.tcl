# Clock-tree stage: trees for clk and hclk, timing repair with propagated clocks, scan enable tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/place/olf.odb
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $results_dir/cts
file mkdir $stage_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock buffers
# Each macro clock pin gets a buffer of its own before the tree is built, on the clock net the pin had, so that the
# tree builder loads and balances the branch that carries it. Hung on the finished tree, two levels above the
# nearest register leaf, the buffers made their trunk branches late: release 1.0 read 39.4 ps of pair skew at SS
# (runs/closure_round2.rst).
# Each buffer stands on a VDD rail stack's column. Placed against the macro's edge, the two BUFx12 of the west
# register files shared one rail 3.4 um from its nearest stack, and signoff-5 read 3.61% of drop on VDD there, with
# every other pin within 2.94% (runs/closure_round2.rst). The builder moves a buffer that is not dont_touch (those
# of the west register files to x = 11.664 um) and builds a tree of its own on the net behind it, whose BUFx12 then
# drives the pin from beside the macro, so the buffers are dont_touch and their nets are left out of the tree.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer_master [[ord::get_db] findMaster $cts_macro_buffer]
set buffer_width [$macro_buffer_master getWidth]
set vdd_columns {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M1"} {
      dict set vdd_columns [expr {([$sbox xMin] + [$sbox xMax]) / 2}] 1
    }
  }
}
set vdd_columns [lsort -integer [dict keys $vdd_columns]]
if {[llength $vdd_columns] == 0} {
  error "no VDD rail stacks found"
}
set macro_clocks {}
set macro_clock_nets {}
set index 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach pin $macro_clock_pins {
    set iterm [$macro findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock_net [$iterm getNet]
    set pin_box [$iterm getBBox]

    # On the first VDD stack column at least 1 um outside the pin edge, legalized later
    set macro_box [$macro getBBox]
    set column {}
    if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
      set limit [expr {[$macro_box xMin] - $dbu - $buffer_width / 2}]
      foreach candidate $vdd_columns {
        if {$candidate <= $limit} {
          set column $candidate
        }
      }
    } else {
      set limit [expr {[$macro_box xMax] + $dbu + $buffer_width / 2}]
      foreach candidate [lreverse $vdd_columns] {
        if {$candidate >= $limit} {
          set column $candidate
        }
      }
    }
    if {$column eq ""} {
      error "no VDD stack column outside [$macro getName]"
    }

    set buffer [odb::dbInst_create $block $macro_buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [expr {$column - $buffer_width / 2}] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells macro_clock_buffer_$index]
    lappend macro_clocks "[$macro getName]/$pin"
    lappend macro_clock_nets macro_clock_$index
    puts "cts: [$macro getName]/$pin on macro_clock_$index from [$clock_net getName], buffer at the stack column\
      x = [expr {$column / double($dbu)}] um"
    incr index
  }
}
puts "cts: [llength $macro_clocks] macro clock pins behind buffers of their own"

# Lead of the macros
# Balanced with the registers, the macros' 50 ps input hold failed at 1,044 of their 1,421 input pins, by up to
# 33 ps at the fast corner, and hold repair took 2,233 cells in place of 656. Each macro clock pin therefore gets a
# latency cts_macro_lead ahead of the clock, which the tree builder builds into the tree as skew and then removes
# (-latency_as_skew), so that the pin arrives that much before the registers at the slow corner. The builder
# leaves the latency on pins whose nets it skips, so it is taken off here once the tree stands.
set_cts_config -skip_nets $macro_clock_nets
foreach pin $macro_clocks {
  set_clock_latency [expr {-$cts_macro_lead}] [get_pins $pin]
}

# Clock trees
# The platform estimates clock wires at about 51 ohm/um, well above any routing layer. The trunks are routed on M5
# and above (19 ohm/um), so the tree is built against M5's values.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffer_cells -max_skew $cts_max_skew -latency_as_skew
report_cts -out_file $stage_dir/cts.rpt
foreach pin $macro_clocks {
  unset_clock_latency [get_pins $pin]
}
foreach buffer_net $macro_clock_nets {
  set driver [[[$block findNet $buffer_net] getFirstOutput] getInst]
  puts "cts: [$driver getName] [[$driver getMaster] getName] at [$driver getLocation] from [[[$driver findITerm A] getNet] getName]"
}

# Clock gates on the scan enable tree
# The tree builder moves each clock gate next to the registers it clocks, up to 200 um from the scan_en leaf that
# placement chose for it, and repair leaves that tree alone. Each gate's SE pin moves to the nearest leaf, a net of
# the tree that drives no buffer, that still has room under the fanout limit. With the gates of the arrays, the
# nearest leaf alone put 66 loads on one leaf.
set leaves {}
set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $tree_nets]} {
  set next_nets {}
  foreach net $tree_nets {
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set buffered 1
        lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {!$buffered && [$net getFirstOutput] ne "NULL"} {
      lappend leaves [$net getFirstOutput]
    }
  }
  set tree_nets $next_nets
}
set gates {}
foreach leaf $leaves {
  foreach iterm [[$leaf getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    }
  }
}
set leaf_loads {}
foreach leaf $leaves {
  set loads 0
  foreach iterm [[$leaf getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  dict set leaf_loads $leaf $loads
}
set moved 0
foreach gate $gates {
  set gate_box [$gate getBBox]
  set nearest NULL
  set best_distance {}
  foreach leaf $leaves {
    if {[dict get $leaf_loads $leaf] >= $scan_enable_max_fanout && [$leaf getNet] ne [$gate getNet]} {
      continue
    }
    set leaf_box [$leaf getBBox]
    set distance [expr {abs([$leaf_box xMin] - [$gate_box xMin]) + abs([$leaf_box yMin] - [$gate_box yMin])}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }
  set old_net [$gate getNet]
  set new_net [$nearest getNet]
  if {$new_net ne $old_net} {
    foreach leaf $leaves {
      if {[$leaf getNet] eq $old_net} {
        dict incr leaf_loads $leaf -1
      }
    }
    dict incr leaf_loads $nearest
    $old_net setDoNotTouch 0
    $new_net setDoNotTouch 0
    $gate disconnect
    $gate connect $new_net
    $old_net setDoNotTouch 1
    $new_net setDoNotTouch 1
    incr moved
  }
}
puts "cts: [llength $gates] clock gate enables on [llength $leaves] scan_en leaves, $moved moved to a nearer leaf"

# Scan chains by clock leaf
# The chains from placement hop between leaves at random, and each such hop needed a hold delay cell at the fast
# corner. Restitched leaf by leaf, a hop sees the skew of one leaf net only.
source [file join [file dirname [info script]] scan.tcl]
scan_stitch_chains $stage_dir/scan_chains.txt scan_order_by_leaf

# Constraints with propagated clocks
# The port budgets refer to the mean arrival at the registers, which only exists once the tree is built, so the SDC
# is read again now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Tree and timing before repair
tee -file $stage_dir/clock_tree.rpt {report_clock_skew -setup -scenes slow}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_skew -hold -scenes fast}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_latency -scenes slow}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_latency -scenes fast}
tee -file $stage_dir/timing_before_repair.rpt {report_worst_slack -max}
tee -append -file $stage_dir/timing_before_repair.rpt {report_tns -max}
tee -append -file $stage_dir/timing_before_repair.rpt {report_worst_slack -min}
tee -append -file $stage_dir/timing_before_repair.rpt {report_tns -min}
tee -append -file $stage_dir/timing_before_repair.rpt {report_checks -path_delay max -scenes slow -group_path_count 3}
tee -append -file $stage_dir/timing_before_repair.rpt {report_checks -path_delay min -scenes fast -group_path_count 3}

# Setup repair
repair_timing -setup -setup_margin $setup_repair_margin

# Hold repair at both corners
# The platform bars the HB delay cells, and plain buffers took about three per hop on scan chains, so the delay
# cells are allowed for this repair alone.
set cells_before_hold [llength [$block getInsts]]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_repair_margin
set_dont_use $hold_delay_cells
set hold_cells [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "cts: hold repair added $hold_cells cells"
set hold_report [open $stage_dir/hold_repair.rpt w]
puts $hold_report "hold repair added $hold_cells cells"
close $hold_report

# Design rules
# The hold buffers can break slew limits. The scan_en tree from placement is dont_touch, so this repair leaves it
# as it is, and the fanout limit holds for the other nets.
set_max_fanout $scan_enable_max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $stage_dir/check_placement.rpt
global_connect
check_supply_pins

# Scan enable tree
# scan_en reaches every scan flop, the clock gates and the macro write blocks. It is walked here through its
# buffers and inverters, one level per net from the port net down, and a tree deeper than scan_enable_max_levels
# or a net in it above the fanout limit stops the stage.
set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set tree_cells 0
set tree_sinks 0
set tree_levels 0
set level_cells {}
set widest 0
while {[llength $tree_nets]} {
  incr tree_levels
  set next_nets {}
  foreach net $tree_nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set cell [$iterm getInst]
      set output [$cell findITerm Y]
      if {[regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        incr tree_cells
        lappend next_nets [$output getNet]
      } else {
        incr tree_sinks
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  lappend level_cells [llength $next_nets]
  set tree_nets $next_nets
}
set scan_report [open $stage_dir/scan_enable.rpt w]
puts $scan_report "scan_en tree: $tree_cells buffers and inverters, $tree_levels levels, $tree_sinks sinks, largest fanout $widest"
puts $scan_report "cells per level: [lrange $level_cells 0 end-1]"
puts $scan_report "limits: $scan_enable_max_levels levels, fanout $scan_enable_max_fanout"
close $scan_report
puts "cts: scan_en tree has $tree_cells buffers and inverters in $tree_levels levels, $tree_sinks sinks, largest fanout $widest"
if {$widest > $scan_enable_max_fanout} {
  error "a scan_en net drives $widest loads, over the limit of $scan_enable_max_fanout"
}
if {$tree_levels > $scan_enable_max_levels} {
  error "the scan_en tree is $tree_levels levels deep, over the limit of $scan_enable_max_levels"
}

# Parasitics after legalization
estimate_parasitics -placement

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

# Timing after the tree
tee -append -file $stage_dir/clock_tree.rpt {report_clock_skew -setup -scenes slow}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_skew -hold -scenes fast}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_latency -scenes slow}
tee -append -file $stage_dir/clock_tree.rpt {report_clock_latency -scenes fast}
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
