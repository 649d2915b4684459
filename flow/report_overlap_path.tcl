# Setup of the lanes' overlap stages in func at one corner, on the sign-off's extracted parasitics
# The release asks that the lanes' overlap path stay no worse than release 1.1's, and the sign-off's reports list
# only the worst paths of the mode. The flow's timer reads the routed database, the corner's libraries alone (one
# corner a session), the SPEF that the sign-off wrote for that corner and then olf_func.sdc, in the sign-off's order,
# and prints the worst setup path into the registers of each overlap stage of the lanes.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(REPORT_CORNER)
set database $::env(REPORT_DB)
set spef $::env(REPORT_SPEF)
set sdc $::env(REPORT_SDC)
set_thread_count $::env(REPORT_THREADS)

if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_libraries]"
}
foreach path [list $database $spef $sdc] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

set process [dict get $corner_libraries $corner]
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

read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {[llength [get_clocks -quiet clk]] != 1} {
  error "the constraints define no clock clk"
}
set registers [all_registers -clock clk -edge_triggered]

# The first stage leaves each output as a sum, a carry and a rounding bit; the second stage adds them into ovl_pix.
foreach {stage patterns} {
  first {*u_lane.ovl_sum* *u_lane.ovl_carry* *u_lane.ovl_round*}
  second {*u_lane.ovl_pix*}
} {
  set ends {}
  foreach register $registers {
    set name [get_full_name $register]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        # The data pin alone: in func the scan input is timed too, and its path is not the lanes' arithmetic.
        set pin [get_pins -quiet -of_objects $register -filter "name == D"]
        if {[llength $pin] != 1} {
          error "register $name has no data pin D"
        }
        lappend ends $pin
        break
      }
    }
  }
  if {[llength $ends] == 0} {
    error "no register of the lanes' $stage overlap stage found"
  }
  set paths [find_timing_paths -to $ends -path_delay max -group_path_count 1]
  if {[llength $paths] != 1} {
    error "no setup path into the lanes' $stage overlap stage"
  }
  set path [lindex $paths 0]
  puts [format "overlap %s %s stage: %d registers, setup slack %.1f ps from %s to %s" $corner $stage [llength $ends] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
