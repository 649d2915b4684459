# Port figures of olf at one corner, from the routed block (flat) or from its timing model (model)

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $::env(CHECK_THREADS)

set view $::env(CHECK_VIEW)
set process [string toupper $::env(CHECK_CORNER)]
set inputs [list $::env(CHECK_SDC) $::env(CHECK_PORTS)]
if {$view eq "flat"} {
  lappend inputs $::env(CHECK_DB) $::env(CHECK_SPEF)
} elseif {$view eq "model"} {
  lappend inputs $::env(CHECK_LIBERTY) $::env(CHECK_WRAPPER)
} else {
  error "CHECK_VIEW must be flat or model, not $view"
}
foreach path $inputs {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# Libraries of the corner
# The timer takes its time unit from the first Liberty file, and the macros' views are in ns, so the model is
# read ahead of them. Besides the model, that session reads only the macros' views, which the SDC's derates name.
if {$view eq "model"} {
  read_liberty $::env(CHECK_LIBERTY)
} else {
  foreach flavour $vt_flavours {
    foreach family $library_families {
      set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_2*.lib*]
      if {[llength $files] != 1} {
        error "expected one $family $flavour library at $process, found [llength $files]"
      }
      read_liberty [lindex $files 0]
    }
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Design
if {$view eq "flat"} {
  read_db $::env(CHECK_DB)
} else {
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
  read_spef $::env(CHECK_SPEF)
}

# Port figures
# Each compared port gets a delay of 0 on its own clock, in place of the SDC's budget against the mean clock
# arrival. Only the flat block has registers to take that mean from, and with 0 on both sides the slack is
# the period less the port's own setup or clock-to-output, with the same uncertainty in both views.
proc figure {value} {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return none
  }
  format %.2f $value
}

set ports [open $::env(CHECK_PORTS)]
set compared {}
foreach line [split [read $ports] \n] {
  if {[string trim $line] ne ""} {
    lappend compared $line
  }
}
close $ports

# All delays are set before the first query, so that the timer updates once.
set out [open $::env(CHECK_FIGURES) w]
set found {}
foreach line $compared {
  lassign $line name clock_name direction
  set port [get_ports -quiet $name]
  set clock [get_clocks -quiet $clock_name]
  if {[llength $port] != 1 || [llength $clock] != 1} {
    puts $out "$name $clock_name missing"
    continue
  }
  if {$direction eq "input"} {
    unset_input_delay -clock $clock $port
    set_input_delay 0 -clock $clock $port
  } else {
    unset_output_delay -clock $clock $port
    set_output_delay 0 -clock $clock $port
  }
  lappend found [list $port $name $clock_name $direction]
}
foreach item $found {
  lassign $item port name clock_name direction
  if {$direction eq "input"} {
    puts $out "$name $clock_name setup_slack [figure [get_property $port slack_max]]"
    puts $out "$name $clock_name hold_slack [figure [get_property $port slack_min]]"
  } else {
    set late [tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]]
    set early [tcl::mathfunc::min [get_property $port arrival_min_rise] [get_property $port arrival_min_fall]]
    puts $out "$name $clock_name output_max [figure $late]"
    puts $out "$name $clock_name output_min [figure $early]"
  }
}
close $out
puts "port figures of the $view view at $process written to $::env(CHECK_FIGURES)"
