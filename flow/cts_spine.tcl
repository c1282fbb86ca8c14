# The core clock runs from its east pin through an entry buffer along the middle of the channel,
# with a repeater every CTS_SPINE_SEGMENT or less, and carries CTS_SPINE_TAPS taps. With
# CTS_SPINE_TRUNK = pin (the default in flow/backend.mk) it is one trunk from the pin to the west
# end, with every tap on it; with CTS_SPINE_TRUNK = middle it runs to CTS_SPINE_SPLIT of the sinks'
# extent and parts there into a west and an east arm. Each tap drives the registers of its own
# stretch of the channel, and a gate tap beside it the clock gates there. The tree builder grows a
# local tree under each tap and each gate, and flow/cts_balance.tcl balances them afterwards
# (sourced by flow/cts_pre.tcl).

set block [ord::get_db_block]
set clock_net [$block findNet core_clk]
set clock_pin [$block findBTerm core_clk]
set spine_master [[ord::get_db] findMaster $::env(CTS_SPINE_BUFFER)]
set entry_master [[ord::get_db] findMaster $::env(CTS_ENTRY_BUFFER)]
set longest [dbu $::env(CTS_SPINE_SEGMENT)]
set tap_count $::env(CTS_SPINE_TAPS)

proc spine_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc drive {driver load} {
  set input [$load findITerm A]
  if {$input eq "NULL"} {
    set input [$load findITerm CLK]
  }
  $input connect [[$driver findITerm Y] getNet]
}

# Repeaters every CTS_SPINE_SEGMENT or less on a straight run; returns the last one.
proc repeat_run {driver x0 x1 y name master longest} {
  set stages [expr {int(ceil(abs($x1 - $x0) / double($longest)))}]
  for {set k 1} {$k < $stages} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($stages)}]
    set repeater [spine_buffer $master ${name}_$k $x $y]
    drive $driver $repeater
    set driver $repeater
  }
  return $driver
}

# sinks of the core clock, with the SRAM clock pins already off the net
set sinks {}
set low_x ""
set high_x ""
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm $x]
  if {$low_x eq "" || $x < $low_x} { set low_x $x }
  if {$high_x eq "" || $x > $high_x} { set high_x $x }
}

# taps in the middle of the channel, one for each equal stretch of the sinks' extent
lassign [channel_span east] bottom top
set spine_y [expr {($bottom + $top) / 2}]
set stretch [expr {($high_x - $low_x) / double($tap_count)}]
set taps {}
for {set k 0} {$k < $tap_count} {incr k} {
  set x [expr {$low_x + ($k + 0.5) * $stretch}]
  lappend taps [spine_buffer $spine_master core_clk_tap_$k $x $spine_y]
}

# each register to the tap of its stretch
set gate_groups {}
set group_size [dbu $::env(CTS_GATE_GROUP)]
foreach sink $sinks {
  lassign $sink iterm x
  set k [expr {min($tap_count - 1, int(($x - $low_x) / $stretch))}]
  $iterm disconnect
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lassign [$iterm getAvgXY] found x y
    dict lappend gate_groups [list $k [expr {$x / $group_size}] [expr {$y / $group_size}]] $iterm
    continue
  }
  $iterm connect [[[lindex $taps $k] findITerm Y] getNet]
}

# Clock gates are reached through the gate tap and one gate driver for each square of
# CTS_GATE_GROUP, 16 gates at most. Left to the tree builder, the 148 gates of the point table's
# stretch sat four buffers below their tap (2.1 fF of clock pin each), and every other register
# was delayed to match them. The gates come as ICGx1, which took 50 to 80 ps to drive the root
# buffer of its gated tree, and are swapped for CTS_GATE_CELL.
# A group of fewer than CTS_GATE_DRIVER_MIN gates has no driver, and its gates hang on the gate tap
# themselves. Each stream queue gates its 296 data registers alone in its square, and its gate
# driver was a stage (23 ps at SS) that fed one clock pin. In the same way, a tap with fewer than
# CTS_GATE_TAP_MIN gates and gate drivers has no gate tap, and they hang on the spine.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gate_drivers 0
set direct_gates 0
set tap_gates {}
dict for {key iterms} $gate_groups {
  set k [lindex $key 0]
  for {set first 0} {$first < [llength $iterms]} {incr first 16} {
    set group [lrange $iterms $first [expr {$first + 15}]]
    if {[llength $group] < $::env(CTS_GATE_DRIVER_MIN)} {
      foreach iterm $group {
        [$iterm getInst] swapMaster $gate_master
        dict lappend tap_gates $k [$iterm getInst]
        incr direct_gates
      }
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set driver [spine_buffer $spine_master core_clk_gates_${k}_$gate_drivers \
      [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    foreach iterm $group {
      $iterm connect [[$driver findITerm Y] getNet]
      [$iterm getInst] swapMaster $gate_master
    }
    dict lappend tap_gates $k $driver
    incr gate_drivers
  }
}

set pin_box [[lindex [$clock_pin getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

# The middle buffer drives the two arms, and each arm takes its taps straight off the wire, with a
# repeater where it passes CTS_SPINE_SEGMENT. A tap near the middle is then early by a stage or
# less. Gate drivers hung on the arms themselves loaded a repeater with 18 inputs and 81 fF (124 ps),
# hence the gate taps.
# With CTS_SPINE_TRUNK = pin there is no middle: the entry buffer drives one arm that runs west
# from the pin to the last tap. The east end's taps then get the clock where the trunk passes them,
# not after it has run to the middle and back (298 ps at the point table's gate tap on the sixth
# pass).
if {$::env(CTS_SPINE_TRUNK) eq "pin"} {
  set entry_buffer [spine_buffer $entry_master core_clk_entry [expr {$pin_x - [$entry_master getWidth]}] $pin_y]
  [$entry_buffer findITerm A] connect $clock_net
  set origin $entry_buffer
  set origin_x $pin_x
  set sides {west -1}
} else {
  set middle_x [expr {$low_x + $::env(CTS_SPINE_SPLIT) * ($high_x - $low_x)}]
  set middle [spine_buffer $spine_master core_clk_spine_middle $middle_x $spine_y]
  set origin $middle
  set origin_x $middle_x
  set sides {west -1 east 1}
}
set repeaters 0
set trunk_end $origin_x
foreach {side sign} $sides {
  set driver $origin
  set reach $longest
  foreach tap $taps {
    set x [expr {[lindex [$tap getLocation] 0] + [$spine_master getWidth] / 2}]
    if {($x - $origin_x) * $sign < 0} {
      continue
    }
    lappend arm [list [expr {abs($x - $origin_x)}] $tap]
  }
  foreach entry [lsort -real -index 0 $arm] {
    lassign $entry distance tap
    while {$distance > $reach} {
      set repeater [spine_buffer $spine_master core_clk_spine_${side}_$repeaters \
        [expr {$origin_x + $sign * $reach}] $spine_y]
      drive $driver $repeater
      set driver $repeater
      set reach [expr {$reach + $longest}]
      incr repeaters
    }
    drive $driver $tap
    set trunk_end [expr {min($trunk_end, [lindex [$tap getLocation] 0])}]
    set k [lsearch $taps $tap]
    if {[dict exists $tap_gates $k] && [llength [dict get $tap_gates $k]] < $::env(CTS_GATE_TAP_MIN)} {
      foreach gate_driver [dict get $tap_gates $k] {
        drive $driver $gate_driver
      }
    } elseif {[dict exists $tap_gates $k]} {
      lassign [$tap getLocation] x y
      set gate_tap [spine_buffer $spine_master core_clk_gate_tap_$k $x $y]
      drive $driver $gate_tap
      foreach gate_driver [dict get $tap_gates $k] {
        drive $gate_tap $gate_driver
      }
    }
  }
  set arm {}
}

# entry buffer at the pin, then the trunk to the middle
if {$::env(CTS_SPINE_TRUNK) ne "pin"} {
  set entry_buffer [spine_buffer $entry_master core_clk_entry [expr {$pin_x - [$entry_master getWidth]}] $pin_y]
  [$entry_buffer findITerm A] connect $clock_net
  drive [repeat_run $entry_buffer $pin_x $middle_x $spine_y core_clk_trunk $spine_master $longest] $middle
  set trunk_end $middle_x
}

puts [format "cts: core clock spine of %d taps, %.1f um apart, %d arm repeaters, trunk of %.1f um, %d clock gate drivers" \
  $tap_count [micron $stretch] $repeaters [micron [expr {$pin_x - $trunk_end}]] $gate_drivers]
if {$direct_gates} {
  puts "cts: $direct_gates clock gates without a gate driver, on their gate tap or on the spine"
}

# The tree builder is given the tap nets, the gated nets and the ingress clock as roots of their
# own. Left to find the taps through the spine from the pin, it balanced the spine as one of its
# trees and put chains of up to ten buffers between the middle and the taps near it.
set roots {}
foreach tap $taps {
  lappend roots [[[$tap findITerm Y] getNet] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend roots [[[$block findBTerm ingress_clk] getNet] getName]
append ::env(CTS_ARGS) " -clk_nets {[join $roots]}"
