source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]

eco_load $::env(ECO_ROUND_INPUT)
eco_read_timing $::env(ECO_SDC) $::env(ECO_ROUND_INPUT_SPEF) 1

# Threshold voltage swaps on the worst path to each failing endpoint at SS. A swap keeps the cell's
# outline and pins, so its wires stay. The swaps are made before the global router's incremental
# mode starts (eco_begin), since that mode takes the wires off the nets of every cell swapped while
# it runs. Each pass times again and takes the paths that still fail.
# The cells are gathered before any swap, since an edit frees the paths of the last search.
# A faster cell shortens the hold paths through it too, so a swap is undone when the worst hold slack
# at the cell's pins falls under the hold margin, or under its own value before the swap where that
# was already lower.
set corner [lindex $::env(CORNERS) 0]
set limit [expr {int($::env(ECO_SLVT_LIMIT_PCT) * [logic_cell_count] / 100.0)}]
set slvt [slvt_count]
set swaps 0
set log [open $::env(REPORTS_DIR)/eco_round1_swaps.txt w]
for {set pass 1} {$pass <= $::env(ECO_ROUND1_PASSES)} {incr pass} {
  set paths 0
  set cells {}
  foreach path [failing_paths $corner $::env(ECO_SETUP_MARGIN)] {
    incr paths
    foreach pin [[$path path] pins] {
      set sta_inst [$pin instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || ![editable $inst]} {
        continue
      }
      dict set cells [$inst getName] [list $inst $sta_inst]
    }
  }
  set swapped 0
  set undone 0
  dict for {name objects} $cells {
    lassign $objects inst sta_inst
    set master [[$inst getMaster] getName]
    set twin [slvt_master $master]
    if {$twin eq "" || $slvt >= $limit} {
      continue
    }
    set hold_before [worst_pin_hold $sta_inst]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set hold_after [worst_pin_hold $sta_inst]
    if {$hold_after < $::env(ECO_HOLD_MARGIN) && $hold_after < $hold_before} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr undone
      continue
    }
    puts $log [list $pass $name $master $twin [format %.1f $hold_after]]
    incr slvt
    incr swapped
  }
  incr swaps $swapped
  puts "eco round 1: pass $pass, $paths paths short of the margin, $swapped cells swapped, $undone swaps undone for hold, SLVT $slvt of limit $limit"
  if {$swapped == 0} {
    break
  }
}
close $log
puts "eco round 1: $swaps cells swapped"

eco_begin

eco_end eco_round1
check_wired_nets "eco round 1"
