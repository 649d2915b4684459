# Routing congestion picture of the global-routing stage, from its DEF

source [file join [file dirname [info script]] settings.tcl]
read_lef $stack_tech_lef
foreach flavour $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Routes for the heat map
# The heat map is filled only by a global route of this session, not by guides read from the stage, so the same
# placement is routed here again with the stage's layers and adjustment. This router takes about a minute for each
# round of overflow removal on this design, so it stops after a few, which is enough to show where the overflow sits.
set_thread_count $thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $picture_route_iterations

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/StdCells/*} false} -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(PICTURE_FILE)
