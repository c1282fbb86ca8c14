source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]

eco_load $::env(ECO_ROUND_INPUT)
eco_read_timing $::env(ECO_SDC) $::env(ECO_ROUND_INPUT_SPEF) 1
set budget [change_budget]

# The paths that still fail after round 2, those into clock gate enables and SRAM inputs first.
# Both are clocked early (the gates sit at the head of their branches, the SRAMs are tapped ahead
# of their registers), so they keep less of the period than a register path.
set corner [lindex $::env(CORNERS) 0]
set gated {}
set others {}
foreach path [failing_paths $corner $::env(ECO_SETUP_MARGIN)] {
  set endpoint [sta::sta_to_db_inst [[lindex [[$path path] pins] end] instance]]
  set entry [list [path_cells $path] [lrange [path_stages $path] end-1 end]]
  if {$endpoint ne "NULL" && ([[$endpoint getMaster] isBlock] || [string match ICG* [[$endpoint getMaster] getName]])} {
    lappend gated $entry
  } else {
    lappend others $entry
  }
}
puts "eco round 3: [llength $gated] failing paths into clock gates and SRAMs, [llength $others] others"

# On each path, every cell left at a slower threshold voltage is swapped, and the drivers of the
# last two stages, whose slack the endpoint's early clock takes first, are sized up or buffered.
# The swaps come first, before the global router's incremental mode starts (eco_begin), since that
# mode takes the wires off the nets of every cell swapped while it runs.
set limit [expr {int($::env(ECO_SLVT_LIMIT_PCT) * [logic_cell_count] / 100.0)}]
set slvt [slvt_count]
set counts {swap 0 size 0 buffer 0}
set log [open $::env(REPORTS_DIR)/eco_round3_changes.txt w]
foreach entry [concat $gated $others] {
  foreach inst [lindex $entry 0] {
    set twin [slvt_master [[$inst getMaster] getName]]
    if {$twin ne "" && $slvt < $limit} {
      puts $log [list swap [$inst getName] [[$inst getMaster] getName] $twin]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      incr slvt
      dict incr counts swap
    }
  }
}

eco_begin
set ::eco_buffers 0
set done {}
foreach entry [concat $gated $others] {
  foreach stage [lindex $entry 1] {
    lassign $stage driver load
    set net [[sta::sta_to_db_pin $driver] getNet]
    if {[dict exists $done [$net getName]]} {
      continue
    }
    dict set done [$net getName] 1
    set action [size_or_buffer $driver $load 0 eco_round3 budget $log]
    if {$action ne ""} {
      dict incr counts $action
    }
  }
}
close $log
puts "eco round 3: [dict get $counts swap] cells swapped, [dict get $counts size] drivers sized up, [dict get $counts buffer] buffers added"

eco_end eco_round3
check_wired_nets "eco round 3"
