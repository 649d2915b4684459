# Scan enable tree: a buffer tree planned by location after global placement, kept from repair as dont_touch

set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable_port] getNet]

# Buffers and inverters already on the net
# Timing-driven global placement leaves its repair on scan_en, a chain of buffers and inverter pairs about twenty
# levels deep, into which the netlist's one inverter on the net (the enable of the macro write blocks) can be merged.
# We take every buffer and inverter out and note for each load whether an odd number of inverters stood before it.
set removed_cells {}
set loads {}
set inverted_loads {}
set nets [list [list $port_net 0]]
while {[llength $nets]} {
  set next_nets {}
  foreach entry $nets {
    lassign $entry net inverted
    if {$net ne $port_net && [llength [$net getBTerms]]} {
      error "a buffer on scan_en drives the port net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [$inst findITerm Y]
      if {[regexp {^(BUF|INV|HB)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend next_nets [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
        lappend removed_cells $inst
      } elseif {$inverted} {
        lappend inverted_loads $iterm
      } else {
        lappend loads $iterm
      }
    }
  }
  set nets $next_nets
}
foreach inst $removed_cells {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
foreach iterm [concat $loads $inverted_loads] {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}
if {[llength $loads] == 0} {
  error "scan_en has no loads"
}

# Keepouts: macros and hard blockages such as the notch
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 || [$blockage getMaxDensity] >= 100} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc scan_enable_inside {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $box
    }
  }
  return {}
}

# Centroid of items {x y ...}
# A centroid in a keepout moves to the nearest point outside it, or failing that to the nearest item, because the
# legalizer would otherwise push the cell to the nearest free row, which can be far from its loads.
proc scan_enable_spot {items keepouts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set x [expr {round($sum_x / [llength $items])}]
  set y [expr {round($sum_y / [llength $items])}]
  set box [scan_enable_inside $x $y $keepouts]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x0 y0 x1 y1
  set step [[ord::get_db_block] getDbUnitsPerMicron]
  set candidates [list [list [expr {$x0 - $step}] $y] [list [expr {$x1 + $step}] $y] \
    [list $x [expr {$y0 - $step}]] [list $x [expr {$y1 + $step}]]]
  foreach item $items {
    lappend candidates [lrange $item 0 1]
  }
  set best {}
  foreach candidate $candidates {
    lassign $candidate candidate_x candidate_y
    if {[scan_enable_inside $candidate_x $candidate_y $keepouts] ne ""} {
      continue
    }
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set spot $candidate
    }
  }
  if {$best eq ""} {
    error "no free place for a scan enable cell near $x $y"
  }
  return $spot
}

# Items {x y iterm} at the centre of each pin
proc scan_enable_items {iterms} {
  set items {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $items
}

# One cell centred on the spot, driving the given items
proc scan_enable_cell {name master spot items} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block $master scan_enable_${name}]
  set net [odb::dbNet_create $block scan_enable_net_${name}]
  [$cell findITerm Y] connect $net
  foreach item $items {
    [lindex $item 2] connect $net
  }
  lassign $spot x y
  $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $cell setPlacementStatus PLACED
  return $cell
}

# Split items into the given number of groups of near equal size, cutting across the wider side each time
proc scan_enable_split {items groups} {
  if {$groups == 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set low_groups [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_groups / $groups)}]
  return [concat [scan_enable_split [lrange $sorted 0 $cut-1] $low_groups] \
    [scan_enable_split [lrange $sorted $cut end] [expr {$groups - $low_groups}]]]
}

# Inverted loads
# They get one inverter of our own at their centroid. It hangs one level above the leaves, so that the inverted
# loads stand no deeper in the tree than the others.
set raised_items {}
set tree_cells {}
if {[llength $inverted_loads]} {
  set inverted_items [scan_enable_items $inverted_loads]
  set inverter [scan_enable_cell inverter [[ord::get_db] findMaster $scan_enable_inverter_cell] \
    [scan_enable_spot $inverted_items $keepouts] $inverted_items]
  set raised_items [scan_enable_items [list [$inverter findITerm A]]]
  lappend tree_cells $inverter
}

# Group counts from the leaves up to a single root
# The port buffer is level 1, the root level 2 and the leaves the last level. The last fanout holds for every level
# above the listed ones.
set group_counts {}
set remaining [llength $loads]
while {[llength $group_counts] == 0 || $remaining > 1} {
  set fanout [lindex $scan_enable_fanouts [expr {min([llength $group_counts], [llength $scan_enable_fanouts] - 1)}]]
  set remaining [expr {($remaining + $fanout - 1) / $fanout}]
  lappend group_counts $remaining
  if {[llength $group_counts] == 1} {
    incr remaining [llength $raised_items]
  }
}
set tree_levels [expr {[llength $group_counts] + 1}]

# Levels from the leaves up
set first_master [[ord::get_db] findMaster [lindex $scan_enable_buffer_cells 0]]
set items [scan_enable_items $loads]
set level $tree_levels
foreach groups $group_counts {
  set next_items {}
  set index 0
  foreach group [scan_enable_split $items $groups] {
    set spot [scan_enable_spot $group $keepouts]
    set buffer [scan_enable_cell buffer_${level}_$index $first_master $spot $group]
    lappend tree_cells $buffer
    lappend next_items [list {*}$spot [$buffer findITerm A]]
    incr index
  }
  if {$level == $tree_levels} {
    lappend next_items {*}$raised_items
  }
  set items $next_items
  incr level -1
}

# Port buffer next to the pin
set pin_box [[$block findBTerm $scan_enable_port] getBBox]
set core [$block getCoreArea]
set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax])}]
set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax])}]
set port_buffer [scan_enable_cell buffer_1_0 $first_master [list $pin_x $pin_y] $items]
[$port_buffer findITerm A] connect $port_net
lappend tree_cells $port_buffer

# Tree kept as built
# Repair leaves dont_touch nets and cells alone: it neither buffers nor sizes them, nor mends their slew, so the
# repairs that follow cannot rebuild the tree into a chain.
$port_net setDoNotTouch 1
foreach cell $tree_cells {
  $cell setDoNotTouch 1
  [[$cell findITerm Y] getNet] setDoNotTouch 1
}
detailed_placement

# Worst slew and load rows {kind pin limit value} of one net
proc scan_enable_limit_rows {net_name} {
  tee -quiet -variable text [list report_check_types -max_slew -max_capacitance -net $net_name -digits 2]
  set rows {}
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)$} $line -> kind]} {
      continue
    }
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value]} {
      lappend rows [list $kind $pin $limit $value]
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
      error "unparsed line in the limit report of $net_name: $line"
    }
  }
  if {[lsort -unique [lmap row $rows {lindex $row 0}]] ne {capacitance slew}} {
    error "the limit report of $net_name lacks a slew or a capacitance row"
  }
  return $rows
}

# Slew and load of the tree
# Both modes hold scan_en constant, and the timer then gives its nets no wire load and no slew. We lift the case
# value while the tree is measured and read the constraints again afterwards. A net over its limit less the flow's
# margin gets the next larger buffer, and a net that fails on the largest one stops the stage.
set margins [dict create slew $slew_margin capacitance $cap_margin]
unset_case_analysis [get_ports $scan_enable_port]
for {set pass 1} {1} {incr pass} {
  estimate_parasitics -placement
  set failing {}
  set worst [dict create slew 0.0 capacitance 0.0]
  foreach cell $tree_cells {
    set net_name [[[$cell findITerm Y] getNet] getName]
    foreach row [scan_enable_limit_rows $net_name] {
      lassign $row kind pin limit value
      set share [expr {$value / $limit}]
      dict set worst $kind [expr {max([dict get $worst $kind], $share)}]
      if {$share > 1.0 - [dict get $margins $kind] / 100.0 && $cell ni $failing} {
        lappend failing $cell
        puts [format "scan enable tree: %s on %s at %.0f%% of its %s limit" $pin $net_name [expr {100 * $share}] $kind]
      }
    }
  }
  puts [format "scan enable tree: pass %d, %d nets over the limits, worst slew %.0f%% and load %.0f%% of limit" \
    $pass [llength $failing] [expr {100 * [dict get $worst slew]}] [expr {100 * [dict get $worst capacitance]}]]
  if {[llength $failing] == 0} {
    break
  }
  foreach cell $failing {
    set size [lsearch -exact $scan_enable_buffer_cells [[$cell getMaster] getName]]
    if {$size < 0 || $size + 1 >= [llength $scan_enable_buffer_cells]} {
      error "scan enable net [[[$cell findITerm Y] getNet] getName] is over its limits on [[$cell getMaster] getName]"
    }
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster [lindex $scan_enable_buffer_cells [expr {$size + 1}]]]
    $cell setDoNotTouch 1
  }
  detailed_placement
}
read_sdc $::env(SDC)

# Summary
set sizes [dict create]
foreach cell $tree_cells {
  dict incr sizes [[$cell getMaster] getName]
}
puts "scan enable tree: [llength $removed_cells] earlier buffers and inverters removed, [llength $loads] loads on\
  buffers and [llength $inverted_loads] behind the inverter"
puts "scan enable tree: $tree_levels levels, buffers per level from the port [concat 1 [lreverse $group_counts]],\
  most loads per buffer from the leaves up $scan_enable_fanouts"
puts "scan enable tree: cells $sizes"
