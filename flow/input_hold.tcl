# Hold at the inputs as the hand-off models see them, at one corner
# The hand-off models are written without the input drivers of olf_func.sdc, since the timing-model writer would
# count the clock port's driver into every arc (flow/handoff). A parent that drives an input with little delay then
# meets the block's input hold without the drivers that the flow's own timing counts: without them an input's hold
# reads some 25 ps lower than with them. This script times the routed design as the models are written (the corner's libraries alone, one corner a
# session, the constraints without set_driving_cell) and lists each register pin that an input reaches with less
# than eco_input_hold_margin of hold. The ECO stage gives each listed pin a delay cell.

source [file join [file dirname [info script]] settings.tcl]

set process [string toupper $::env(INPUT_HOLD_CORNER)]
set database $::env(INPUT_HOLD_DB)
set spef $::env(INPUT_HOLD_SPEF)
set sdc $::env(INPUT_HOLD_SDC)
set ends_file $::env(INPUT_HOLD_ENDS)
set_thread_count $thread_count

foreach path [list $database $spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}
foreach flavour $vt_flavours {
  foreach family $library_families {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_2*.lib*]
    if {[llength $files] != 1} {
      error "expected one $family $flavour library at $process, found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# The wires are read ahead of the constraints, as the sign-off and the model sessions read them.
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[llength [get_clocks -quiet clk]] != 1 || [llength [get_clocks -quiet hclk]] != 1} {
  error "the constraints define no clock clk or hclk"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
if {[llength $inputs] == 0} {
  error "no input other than the clock ports"
}

set paths [find_timing_paths -from $inputs -path_delay min -slack_max $eco_input_hold_margin -group_path_count 100000 \
  -endpoint_path_count 1]
set out [open $ends_file w]
set worst none
foreach path $paths {
  set slack [get_property $path slack]
  puts $out [format "%s %.2f %s" [get_full_name [get_property $path endpoint]] $slack \
    [get_full_name [get_property $path startpoint]]]
  if {$worst eq "none" || $slack < $worst} {
    set worst [format %.2f $slack]
  }
}
close $out
puts "input hold at $process: [llength $paths] register pins below $eco_input_hold_margin ps without the input drivers,\
  worst $worst"
