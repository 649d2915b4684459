# Libraries, design and constraints for every layout stage

source [file join [file dirname [info script]] settings.tcl]

# Settings of a trial run, which the committed flow never sets
if {[info exists ::env(FLOW_OVERRIDES)]} {
  source $::env(FLOW_OVERRIDES)
}
set_thread_count $thread_count

# Timing libraries
define_corners {*}[dict keys $corner_libraries]
dict for {corner process} $corner_libraries {
  foreach flavour $vt_flavours {
    foreach family $library_families {
      set pattern $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_${process}_nldm_2*.lib*
      set files [glob -nocomplain $pattern]
      if {[llength $files] != 1} {
        error "expected one library for $pattern, found [llength $files]"
      }
      read_liberty -corner $corner [lindex $files 0]
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$master.lib
  }
}

# Design
if {[info exists ::env(STAGE_DB)]} {
  read_db $::env(STAGE_DB)
} else {
  read_lef $stack_tech_lef
  foreach flavour $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_verilog $::env(NETLIST)
  link_design $design_name
}

# Constraints
# Every object query of the SDC must match something. The queries are wrapped while the file is read, because a
# pattern that matches nothing only warns and leaves the constraint silently empty.
set unmatched_queries {}
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $object_queries {
  rename $query sdc_$query
  proc $query args [string map [list QUERY $query] {
    set found [sdc_QUERY {*}$args]
    if {"-quiet" in $args} {
      return $found
    }
    if {[llength $found] == 0} {
      lappend ::unmatched_queries "QUERY $args"
    } elseif {"-of_objects" ni $args && "-filter" ni $args && [llength $args] > 0} {
      foreach pattern [lindex $args end] {
        if {[llength [sdc_QUERY {*}[lrange $args 0 end-1] $pattern]] == 0} {
          lappend ::unmatched_queries "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(SDC)
foreach query $object_queries {
  rename $query {}
  rename sdc_$query $query
}
if {[llength $unmatched_queries]} {
  foreach item $unmatched_queries {
    puts "unmatched in [file tail $::env(SDC)]: $item"
  }
  error "[llength $unmatched_queries] constraint queries match nothing"
}

# Every endpoint is constrained and every register clocked
proc check_constraints {} {
  tee -variable problems {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
  if {[string trim $problems] ne ""} {
    puts $problems
    error "constraints leave endpoints unconstrained or registers unclocked"
  }
}

# Every supply pin is on its net
proc check_supply_pins {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected: [lrange $unconnected 0 9]"
  }
}

# Parasitics and cell use
source $stack_rc_script
set_dont_use $dont_use_cells
