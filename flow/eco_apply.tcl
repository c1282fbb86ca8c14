# Second session of the timing ECO (see flow/eco.tcl): applies the threshold voltage swaps of
# 5_4_eco_swaps.txt to the detailed-routed database, adds the filler cells and writes 5_route.odb.
# No extraction runs here, so the router's patches stay in the database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set swaps 0
set in [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt r]
while {[gets $in line] >= 0} {
  if {[llength $line] != 2} {
    error "eco_apply: unreadable line '$line'"
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco_apply: no instance $name or master $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco_apply: $master_name does not have the outline of [$old getName] ($name)"
  }
  $inst swapMaster $master
  incr swaps
}
close $in
puts "eco_apply: $swaps cells swapped"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
