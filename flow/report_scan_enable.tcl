# Setup and hold of the scan_en paths in shift at one corner, on the sign-off's extracted parasitics
# The sign-off's reports list only the worst paths of each mode, so the scan_en paths are read here with the flow's
# timer: the routed database, olf_shift.sdc, the corner's libraries alone (one corner a session) and the SPEF that
# the sign-off wrote for that corner. The worst slack from scan_en into the registers of each clock is printed.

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

# The wires are read ahead of the constraints, in the sign-off's order, because the port budgets take their
# reference from the clock arrival at the registers when the constraints are read.
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set port [get_ports $scan_enable_port]
if {[llength $port] != 1} {
  error "no port $scan_enable_port"
}
foreach clock {clk hclk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints define no clock $clock"
  }
  set registers [all_registers -clock $clock -edge_triggered]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -from $port -to $registers -path_delay $delay -group_path_count 1]
    if {[llength $paths] != 1} {
      error "no $kind path from $scan_enable_port into the $clock registers"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "scan_en %s %s %s: slack %.1f ps at %s" $corner $kind $clock $slack $endpoint]
  }
}
