# Clock-tree stage: trees for clk and hclk, timing repair with propagated clocks, scan enable tree

set ::env(STAGE_DB) $::env(RESULTS_DIR)/place/olf.odb
source [file join [file dirname [info script]] setup.tcl]
set stage_dir $results_dir/cts
file mkdir $stage_dir
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Macro clock buffers
# Each macro clock pin gets a buffer of its own before the tree is built, on the clock net the pin had, so that the
# tree builder loads and balances the branch that carries it. Buffers hung on the finished tree, two levels above
# the nearest register leaf, make their trunk branches late.
# Each buffer stands on a VDD rail stack's column: placed against the macro's edge, two BUFx12 would share one rail
# far from its nearest stack, the worst spot of the VDD drop map. The builder moves a buffer that is not dont_touch
# and builds a tree of its own on the net behind it, whose BUFx12 then drives the pin from beside the macro, so the
# buffers are dont_touch and their nets are left out of the tree.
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
set macro_clock_buffers {}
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
    lappend macro_clock_buffers macro_clock_buffer_$index
    puts "cts: [$macro getName]/$pin on macro_clock_$index from [$clock_net getName], buffer at the stack column\
      x = [expr {$column / double($dbu)}] um"
    incr index
  }
}
puts "cts: [llength $macro_clocks] macro clock pins behind buffers of their own"

# Clock gates by location
# Placement spreads the registers of one enable toward the lanes that read them, and a gated net that spans the
# core makes the builder delay every other branch to match. Each gate is therefore copied once for each group of at
# most cts_gate_flops registers within cts_gate_extent (half the perimeter of their clock pins), and each copy
# stands at its group's centre with the gate's enable and test enable. Every gated net is then a leaf net that its
# gate drives alone. A copy of cts_gate_large_flops registers or more is a gate of the DC family, which drives 12 to
# 24 registers 10 to 14 ps sooner than ICGx5 at SS, so that the copies' own delays differ less.
proc split_by_location {items max_count max_extent} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set extent [expr {$width + $height}]
  if {[llength $items] <= $max_count && $extent <= $max_extent} {
    return [list $items]
  }
  set groups [expr {max(2, int(ceil(double([llength $items]) / $max_count)))}]
  set low_groups [expr {$groups / 2}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {round(double([llength $sorted]) * $low_groups / $groups)}]
  return [concat [split_by_location [lrange $sorted 0 $cut-1] $max_count $max_extent] \
    [split_by_location [lrange $sorted $cut end] $max_count $max_extent]]
}

set gate_extent_dbu [expr {round($cts_gate_extent * $dbu)}]
set gate_master [[ord::get_db] findMaster $cts_gate_cell]
set large_gate_master [[ord::get_db] findMaster $cts_gate_large_cell]
set gates [lsort [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
set gate_copies 0
set gate_groups {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set groups [split_by_location $items $cts_gate_flops $gate_extent_dbu]
  set copy 0
  foreach group $groups {
    set master [expr {[llength $group] >= $cts_gate_large_flops ? $large_gate_master : $gate_master}]
    if {$copy == 0} {
      set driver $gate
      set net $gated_net
      $gate swapMaster $master
    } else {
      set driver [odb::dbInst_create $block $master "[$gate getName]_copy$copy"]
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$copy"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        set source_net [[$gate findITerm $pin] getNet]
        set kept [$source_net isDoNotTouch]
        $source_net setDoNotTouch 0
        [$driver findITerm $pin] connect $source_net
        $source_net setDoNotTouch $kept
      }
      [$driver findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set x [expr {round(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0)}]
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
    $driver setPlacementStatus PLACED
    lappend gate_groups [llength $group]
    incr copy
  }
}
puts "cts: [llength $gates] clock gates drive [llength $gate_groups] groups of [tcl::mathfunc::min {*}$gate_groups]\
  to [tcl::mathfunc::max {*}$gate_groups] registers, $gate_copies of them through copies"
detailed_placement

# Clock trees
# The macro clock nets are left to their buffers, and every other sink of clk (gate copies, free registers and the
# macro clock buffers' inputs) is one leaf of a single balanced tree. The builder prices the trunk by the layers it
# will be routed on. With the extraction rules read, its estimates follow extraction, and the routed pair skew at SS
# is about a third lower than without them.
set_cts_config -skip_nets $macro_clock_nets
set_extraction_rules_file $stack_dir/rcx_patterns.rules

# Trunk head
# A BUFx12 beside the clk pin drives one BUFx12 at the centroid of the clock sinks, and the builder builds the rest
# of the tree from that buffer's net. Left to choose its own top levels, the builder drives 1 to 12 buffers from its
# root depending on the placement, and the registers' depth then changes from one placement to the next.
set port_net [[$block findBTerm clk] getNet]
set sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set xs {}
set ys {}
foreach iterm $sinks {
  set box [$iterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set center_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set center_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set head_master [[ord::get_db] findMaster $cts_root_buffer]
set pin_box [[$block findBTerm clk] getBBox]
set root [odb::dbInst_create $block $head_master clock_root_buffer]
set center [odb::dbInst_create $block $head_master clock_center_buffer]
set trunk_net [odb::dbNet_create $block clock_trunk]
set center_net [odb::dbNet_create $block clock_center]
$trunk_net setSigType CLOCK
$center_net setSigType CLOCK
foreach iterm $sinks {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $center_net
  $inst setDoNotTouch $kept
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $trunk_net
[$center findITerm A] connect $trunk_net
[$center findITerm Y] connect $center_net
$root setLocation [expr {[$pin_box xMax] + 2 * $dbu}] [$pin_box yMin]
$root setPlacementStatus PLACED
$center setLocation $center_x $center_y
$center setPlacementStatus PLACED
detailed_placement
set_dont_touch [get_cells {clock_root_buffer clock_center_buffer}]
set clock_nets [list clock_center [[[$block findBTerm hclk] getNet] getName]]
clock_tree_synthesis -clk_nets $clock_nets -root_buf $cts_root_buffer -buf_list $cts_buffer_cells -max_skew $cts_max_skew \
  -apply_ndr $cts_ndr
report_cts -out_file $stage_dir/cts.rpt

# Lead of the macros
# The macros' inputs need 50 ps of hold, and balanced with the registers most of their input pins would fail it at
# the fast corner. A lead asked of the builder (-latency_as_skew with a latency on the macro pins) makes it delay
# every register branch instead, to 12 to 15 cells from the pin. The lead is therefore built here: each macro clock
# buffer is fed from the tree net cts_macro_lead_levels above its own, through a small buffer beside that net's
# driver, so that the long wire to the macro does not load the trunk.
foreach buffer_name $macro_clock_buffers {
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set levels 0
  while {$levels < $cts_macro_lead_levels} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    incr levels
  }
  if {$levels < $cts_macro_lead_levels} {
    error "$buffer_name stands only $levels tree levels below the clk port"
  }
  unset_dont_touch [get_cells $buffer_name]
  $input disconnect
  $input connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] anchor_x anchor_y
  insert_buffer -buffer_cell $cts_macro_feed_buffer -load_pins [get_pins $buffer_name/A] \
    -location [list [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]] \
    -buffer_name ${buffer_name}_feed -net_name macro_clock_feed
  set_dont_touch [get_cells $buffer_name]
  puts "cts: $buffer_name fed from [$net getName], $levels levels above its leaf"
}

# Leaf balance
# The builder balances the clock at the registers by its own delay model. Timed on global routes, the registers
# behind one leaf (a gate copy or a buffer that drives registers) still arrive up to about 20 ps from those behind
# another, and neighbouring registers of the transpose bands sit behind different gate copies. Each leaf therefore
# takes the cell, and where it stays early a lift cell in front of it, that brings its registers nearest to one
# target (flow/clock_balance.tcl). The global routes are made again in the global-routing stage.
dict for {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance_leaves clk $register_masters $cts_balance_families $cts_balance_lift_cells $cts_balance_max_slew \
  $cts_max_levels $cts_balance_lift_window $cts_balance_step $stage_dir/clock_balance.rpt
detailed_placement

# Tree structure
# Cells from the clock port to each register and macro clock pin, counting buffers and gates, with the buffers of
# each level by size. A register deeper than cts_max_levels stops the stage.
set structure [open $stage_dir/clock_structure.rpt w]
set deepest 0
foreach port {clk hclk} {
  set front [list [list [[$block findBTerm $port] getNet] 0]]
  set sink_levels {}
  set level 0
  while {[llength $front]} {
    incr level
    set next {}
    set masters {}
    foreach item $front {
      lassign $item net depth
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|ICG)} $master]} {
          set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          lappend next [list [$output getNet] [expr {$depth + 1}]]
          dict incr masters $master
        } else {
          dict incr sink_levels $depth
        }
      }
    }
    if {[dict size $masters]} {
      puts $structure "$port level $level: $masters"
    }
    set front $next
  }
  dict for {depth count} $sink_levels {
    set deepest [expr {max($deepest, $depth)}]
  }
  puts $structure "$port sinks by cells from the port: [lsort -integer -stride 2 $sink_levels]"
}
puts $structure "gated nets: [llength $gate_groups], largest [tcl::mathfunc::max {*}$gate_groups] registers"
close $structure
puts "cts: deepest sink $deepest cells from its clock port"
if {$deepest > $cts_max_levels} {
  error "a clock sink stands $deepest cells from its port, over the limit of $cts_max_levels"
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
