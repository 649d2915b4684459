# Liberty timing model of olf at one corner

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(HANDOFF_THREADS)

set process [string toupper $::env(HANDOFF_CORNER)]
foreach path [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $path]} {
    error "cannot read $path"
  }
}

# One corner's libraries
# Each corner is written in a session of its own. With several corners loaded, the fast model took the slow
# corner's clock-to-output, which would hide hold misses at the parent.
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

# Routed design, built clock trees and extracted wires
# The wires are read ahead of the constraints, as the sign-off reads them, because the port budgets take their
# reference from the clock arrival at the registers when the constraints are read.
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

foreach clock {clk hclk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "the constraints define no clock $clock"
  }
}
report_worst_slack -max
report_worst_slack -min
# The same figures in ps for the hand-off check, which fails on a negative one
set figures [open $::env(HANDOFF_SLACK) w]
puts $figures [format "setup %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $figures [format "hold %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $figures

set library olf_[string tolower $process]
write_timing_model -library_name $library -cell_name $design_name $::env(HANDOFF_LIB)
puts "timing model $library written to $::env(HANDOFF_LIB)"
