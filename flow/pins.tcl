# Pin placement by interface

# Edge stretches behind macros within the edge keep-out stay free of pins
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $macro_halo}]
  set y0 [expr {[$box yMin] / double($dbu) - $macro_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $macro_halo}]
  set y1 [expr {[$box yMax] / double($dbu) + $macro_halo}]
  if {$x0 < $core_x0 + $edge_keepout} {
    lappend excluded -exclude left:$y0-$y1
  }
  if {$y0 < $core_y0 + $edge_keepout} {
    lappend excluded -exclude bottom:$x0-$x1
  }
  if {$y1 > $core_y1 - $edge_keepout} {
    lappend excluded -exclude top:$x0-$x1
  }
  if {$x1 > $core_x1 - $edge_keepout} {
    lappend excluded -exclude right:$y0-$y1
  }
}

# Pixel input, west edge of the elbow
set_io_pin_constraint -pin_names [get_ports pi_*] -region left:0-$half

# Clock and reset, west edge at the middle of the elbow
set clock_low [expr {$elbow_middle - 3.0}]
set clock_high [expr {$elbow_middle + 3.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region left:$clock_low-$clock_high

# Pixel output, south edge under the elbow
set_io_pin_constraint -pin_names [get_ports po_*] -region bottom:0-$half

# AHB-Lite and interrupt, north edge of the west arm
set_io_pin_constraint -pin_names [get_ports {h* irq}] -region top:0-$half

# Test, south edge of the south arm
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] -region bottom:$half-$side

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance {*}$excluded
