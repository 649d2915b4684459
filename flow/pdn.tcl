# Power grid: M1 rails, M6 and M7 straps out to every outline edge, M5 grids over the macros

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Rails and M7 straps
# The rails reach M7 through full via stacks, and every cut of the stack gets the grid's cut pitch, because the
# default V6 arrays between wide shapes break the cut spacing rule. The stacks are kept to stack_columns cuts across
# the strap, so that they block fewer M3 and M5 tracks than a stack as wide as the strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M7}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 4.0}] -extend_to_boundary -snap_to_grid
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $grid_cut_pitch -max_columns $stack_columns

# M6 straps
# Each M6 strap lies exactly on a rail of its own net, nine rows from its partner, so it covers no rail of the other
# net. The straps form a grid of their own because pdngen's channel repair expects the first strap layer above the
# rails to cross them. Its V6 arrays are one row high and as wide as the stacks, because the rail stack below every
# crossing already puts a row of cuts at the strap centre, and a second array beside it would break the cut spacing.
define_pdn_grid -name straps -voltage_domains CORE -pins {M6}
add_pdn_stripe -grid straps -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
  -offset [expr {4 * $row_height}] -spacing [expr {9 * $row_height - $m6_strap_width}] -extend_to_boundary
add_pdn_stripe -grid straps -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch \
  -offset [expr {$m7_strap_pitch / 4.0}] -extend_to_boundary -snap_to_grid
add_pdn_connect -grid straps -layers {M6 M7} -cut_pitch $grid_cut_pitch -max_rows 1 -max_columns $stack_columns

# Macro grids
define_pdn_grid -name macros -macro -default -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $stage_dir/failed_vias.rpt

# M2 end caps on the rail stacks
# pdngen's V1 arrays end 2 nm inside their M2, and the deck wants 30 nm from such a cut to the corner of any other
# cut without an end cap (V1.S.3), a rule the technology LEF does not give the router. An M2 piece reaching
# m2_end_cap beyond the outer cuts gives each array its cap before the router sees the grid.
# Each cap end is also an M2 line end, and the technology LEF keeps the corners of other M2 shapes out of the
# m2_eol_keepout ahead of a line end (LEF58_EOLKEEPOUT). The sign-off's routing check reads that rule between
# supply and signal shapes, the router does not, and would end signal wires on the rail's track 22 to 30 nm from a
# cap. A routing blockage of that length on the rail's track beyond each cap keeps them out.
# The blockages only steer the router; flow/eco.tcl takes them out of the final database.
set m2 [[ord::get_db_tech] findLayer M2]
set keepout [expr {round($m2_eol_keepout * $dbu)}]
set keepouts 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
        continue
      }
      set cut_left [expr {[$sbox xMax]}]
      set cut_right [expr {[$sbox xMin]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          set center [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          set cut_left [expr {min($cut_left, $center + [$box xMin])}]
          set cut_right [expr {max($cut_right, $center + [$box xMax])}]
        }
      }
      set cap [expr {round($m2_end_cap * $dbu)}]
      set cap_left [expr {$cut_left - $cap}]
      set cap_right [expr {$cut_right + $cap}]
      odb::dbSBox_create $swire $m2 $cap_left [$sbox yMin] $cap_right [$sbox yMax] NONE
      odb::dbObstruction_create $block $m2 [expr {$cap_left - $keepout}] [$sbox yMin] $cap_left [$sbox yMax]
      odb::dbObstruction_create $block $m2 $cap_right [$sbox yMin] [expr {$cap_right + $keepout}] [$sbox yMax]
      incr keepouts 2
    }
  }
}
puts "pdn: $keepouts M2 keepouts at the end caps"

# Strap ends at the outline
# pdngen stops the straps 72 nm short of the notch faces and makes every whole strap a pin. We carry the straps to
# the notch faces and cut the supply pins back to 1 um at each strap end on the outline. Those ends are where the
# parent grid feeds the block, and a pin along a whole strap would hide the drop inside it.
set notch [expr {round($half * $dbu)}]
set outline [expr {round($side * $dbu)}]
set pin_length [expr {round(1.0 * $dbu)}]
set reach [expr {round(0.1 * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni {M6 M7}} {
        continue
      }
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      set ends {}
      if {[$layer getName] eq "M7"} {
        if {$x0 > $notch && $y1 < $notch && $notch - $y1 <= $reach} {
          odb::dbSBox_create $swire $layer $x0 $y1 $x1 $notch STRIPE
          set y1 $notch
        }
        if {$y0 == 0} {
          lappend ends [list $x0 0 $x1 $pin_length]
        }
        if {$y1 == $outline || ($x0 > $notch && $y1 == $notch)} {
          lappend ends [list $x0 [expr {$y1 - $pin_length}] $x1 $y1]
        }
      } else {
        if {$y0 > $notch && $x1 < $notch && $notch - $x1 <= $reach} {
          odb::dbSBox_create $swire $layer $x1 $y0 $notch $y1 STRIPE
          set x1 $notch
        }
        if {$x0 == 0} {
          lappend ends [list 0 $y0 $pin_length $y1]
        }
        if {$x1 == $outline || ($y0 > $notch && $x1 == $notch)} {
          lappend ends [list [expr {$x1 - $pin_length}] $y0 $x1 $y1]
        }
      }
      foreach end $ends {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$end
        $bpin setPlacementStatus FIRM
      }
    }
  }
}
