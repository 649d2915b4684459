# Copy of a routed database with a chain of delay cells before the clock pin of one capturing register

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(DELAY_DB)
set output $::env(DELAY_OUT)
set clock_name $::env(DELAY_CLOCK)
set stages $::env(DELAY_STAGES)
set delay_cell $::env(DELAY_CELL)
set_thread_count $::env(DELAY_THREADS)

foreach flavour $vt_flavours {
  foreach family $library_families {
    read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${family}_${flavour}VT_SS_nldm_2*.lib*] 0]
  }
}
foreach master $macro_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(DELAY_SDC)
set_propagated_clock [all_clocks]

# Capturing register of the worst register-to-register setup path of the clock
set clock [get_clocks $clock_name]
set ends [find_timing_paths -path_delay max -from [all_registers -clock $clock -clock_pins] \
  -to [all_registers -clock $clock -data_pins] -group_path_count 1]
if {[llength $ends] != 1} {
  error "no register-to-register path of $clock_name"
}
set register [get_full_name [[[lindex $ends 0] endpoint] instance]]
if {![regexp $register_masters [get_property [get_cells $register] ref_name]]} {
  error "the worst path of $clock_name ends at $register, which is not a register"
}

set block [ord::get_db_block]
set inst [$block findInst $register]
set clock_pin ""
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
    set clock_pin $iterm
  }
}
if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
  error "$register has no connected clock pin"
}

# Room for the chain
# The routed database is filled to the last site, so the fill around the register is taken out before the
# chain is placed, and put back after legalising.
set location [$inst getLocation]
set margin [$block micronsToDbu 3.0]
foreach cell [$block getInsts] {
  if {[[$cell getMaster] getName] ni $fill_cells} {
    continue
  }
  set box [$cell getBBox]
  if {abs([$box xMin] - [lindex $location 0]) < $margin && abs([$box yMin] - [lindex $location 1]) < $margin} {
    odb::dbInst_destroy $cell
  }
}

# Delay chain from the leaf net to the clock pin
set master [[ord::get_db] findMaster $delay_cell]
if {$master eq "NULL"} {
  error "no master $delay_cell"
}
set net [$clock_pin getNet]
$clock_pin disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $master clock_delay_$stage]
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  $net setSigType CLOCK
  [$cell findITerm Y] connect $net
}
$clock_pin connect $net
global_connect

detailed_placement
filler_placement $fill_cells
check_placement

write_db $output
puts "delayed $register behind $stages $delay_cell"
set names [open [file rootname $output].register w]
puts $names $register
close $names
