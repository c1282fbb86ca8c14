source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)

# every register must have a clock arrival in the shift mode, behind the clock gates too
set timed 0
set untimed {}
foreach pin [all_registers -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || $late < $early} {
    lappend untimed [get_full_name $pin]
  } else {
    incr timed
  }
}
set out [open $::env(REPORTS_DIR)/6_shift_arrival.txt w]
puts $out "mode shift registers [expr {$timed + [llength $untimed]}] with_arrival $timed without_arrival [llength $untimed]"
foreach name [lrange $untimed 0 19] {
  puts $out "  no arrival: $name"
}
close $out
puts "shift mode: $timed registers with a clock arrival, [llength $untimed] without"
if {!$timed} {
  utl::error FLW 71 "no register has a clock arrival in the shift mode"
}
if {[llength $untimed]} {
  utl::error FLW 72 "[llength $untimed] registers have no clock arrival in the shift mode, [lindex $untimed 0] first"
}
