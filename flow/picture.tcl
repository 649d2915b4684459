# Pictures of a placed stage, read from its DEF

set picture_dir [file dirname $::env(PICTURE_FILE)]
set picture_name [file rootname [file tail $::env(PICTURE_FILE)]]

read_lef $::env(STACK_DIR)/asap7_tech_7m.lef
foreach lef [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_{L,SL}_1x_*.lef] {
  read_lef $lef
}
foreach master {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64} {
  read_lef $::env(PLATFORM_DIR)/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Placement
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
if {[info exists ::env(PICTURE_ONLY)]} {
  exit
}

# Estimated congestion
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $picture_dir/${picture_name}_rudy.png

# Power grid at the inner corner
# Display options given to one picture stay in force for the next, so this one sets all it needs.
set block [ord::get_db_block]
set half [expr {[[$block getDieArea] dx] / 2.0 / [$block getDbUnitsPerMicron]}]
save_image -resolution 0.05 -area [list [expr {$half - 30}] [expr {$half - 30}] [expr {$half + 10}] [expr {$half + 10}]] \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} false} -display_option {{Instances/StdCells/*} false} \
  -display_option {Nets/Power true} -display_option {Nets/Ground true} \
  $picture_dir/${picture_name}_grid.png
