source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]

eco_load $::env(ECO_ROUND_INPUT)
eco_read_timing $::env(ECO_SDC) $::env(ECO_ROUND_INPUT_SPEF) 1
set budget [change_budget]
eco_begin

# Sizing and buffering of the long nets on the worst path to each endpoint that still fails at
# SS after round 1. Each net is taken once, worst path first.
set corner [lindex $::env(CORNERS) 0]
set ::eco_buffers 0
set done {}
set counts {size 0 buffer 0}
set log [open $::env(REPORTS_DIR)/eco_round2_changes.txt w]
set paths 0
set stages {}
foreach path [failing_paths $corner $::env(ECO_SETUP_MARGIN)] {
  incr paths
  lappend stages {*}[path_stages $path]
}
puts "eco round 2: $paths paths short of the margin, $budget instances left in the change limit"
foreach stage $stages {
  lassign $stage driver load
  set net [[sta::sta_to_db_pin $driver] getNet]
  if {[dict exists $done [$net getName]]} {
    continue
  }
  dict set done [$net getName] 1
  set action [size_or_buffer $driver $load $::env(ECO_LONG_NET_UM) eco_round2 budget $log]
  if {$action ne ""} {
    dict incr counts $action
  }
}
close $log
puts "eco round 2: [dict get $counts size] drivers sized up, [dict get $counts buffer] buffers added"

eco_end eco_round2
check_wired_nets "eco round 2"
