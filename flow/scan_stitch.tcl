source [file join [file dirname [info script]] scan.tcl]

# Chains are stitched by location and clock branch. The core clock's scan flops are cut into
# horizontal bands of equal count, one for each chain, and each chain runs east along the lower
# half of its band and back west along the upper half, so it starts and ends near its pins on the
# west edge. The ingress clock's flops form the last chain, so no chain crosses clocks.
#
# Within a band, the flops of one clock gate are stitched one after the other, and so are the
# free clock's flops that lie within the same 20 um window in x. A clock gate's flops are kept in
# one band as well. The fourth pass cut them by window and band like the free flops, so that its
# chains crossed from one point table entry to another 656 times, and hold repair after the clock
# tree put buffers on 597 of those scan inputs, in the densest windows of the die. The first
# pass took flops in plain location order, so that most shift paths ran from a free branch to a
# gated one; the gated registers came out of the tree up to 160 ps late, and hold repair put a
# buffer on nearly every one of the 16,160 scan inputs (runs, "First full pass to GDS").
set block [ord::get_db_block]

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that clocks a flop before the tree: a clock gate's output or the clock port's net
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# whether a flop is clocked by a clock gate's output
proc gated {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  return [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
}

# Flops of one clock net within one x window form an item, placed at its centroid. Items run
# east along the lower half of the band and west along the upper half, and the flops of an item
# follow each other in the direction of travel.
proc grouped_order {flops} {
  set window [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set items {}
  set ys {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend ys $y
    if {[gated $inst]} {
      set key [list [clock_group $inst]]
    } else {
      set key [list [clock_group $inst] [expr {$x / $window}]]
    }
    dict lappend items $key [list $inst $x $y]
  }
  set ys [lsort -integer $ys]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set out {}
  set back {}
  dict for {key members} $items {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set count [llength $members]
    set entry [list $members [expr {$sum_x / $count}]]
    if {$sum_y / $count < $median} {
      lappend out $entry
    } else {
      lappend back $entry
    }
  }
  set order {}
  foreach entry [lsort -integer -index 1 $out] {
    foreach member [lsort -integer -index 1 [lindex $entry 0]] {
      lappend order [lindex $member 0]
    }
  }
  foreach entry [lsort -integer -decreasing -index 1 $back] {
    foreach member [lsort -integer -decreasing -index 1 [lindex $entry 0]] {
      lappend order [lindex $member 0]
    }
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 12 "grouped order lost flops: [llength $order] of [llength $flops]"
  }
  puts [format "scan band: %d flops in %d clock groups" [llength $flops] [dict size $items]]
  return $order
}

# Bands of about equal count by y. A clock gate's flops form one unit at their mean y, and a band
# ends only between units, so that no gate's flops are cut between two chains.
proc split_bands {flops count} {
  set units {}
  foreach inst $flops {
    lassign [center $inst] x y
    if {[gated $inst]} {
      dict lappend units [clock_group $inst] [list $inst $y]
    } else {
      dict set units [list free [$inst getId]] [list [list $inst $y]]
    }
  }
  set by_y {}
  dict for {key members} $units {
    set sum 0
    foreach member $members {
      incr sum [lindex $member 1]
    }
    lappend by_y [list [lmap member $members { lindex $member 0 }] [expr {$sum / [llength $members]}]]
  }
  set by_y [lsort -integer -index 1 $by_y]
  set bands {}
  set total [llength $flops]
  set band {}
  set done 0
  foreach unit $by_y {
    set members [lindex $unit 0]
    if {[llength $bands] < $count - 1 && [llength $band] > 0
        && $done + [llength $members] / 2 > ([llength $bands] + 1) * $total / $count} {
      lappend bands $band
      set band {}
    }
    lappend band {*}$members
    incr done [llength $members]
  }
  lappend bands $band
  if {[llength $bands] != $count || [llength [concat {*}$bands]] != $total} {
    utl::error FLW 13 "scan bands: [llength $bands] of $count, [llength [concat {*}$bands]] of $total flops"
  }
  return $bands
}

# net that a port's own input buffer drives, or the port's net
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# master of the buffers that the flow put at the output ports
proc output_buffer_master {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
      continue
    }
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [[$driver getInst] getMaster]
    }
  }
  utl::error FLW 12 "no output port buffer to copy for the scan outputs"
}

# The RTL ties each scan output low, and the port buffering of global placement leaves tied ports
# without a buffer. A scan output without one gets a buffer of its own at its pin, driven by the
# last flop, and the tie cell goes once it drives nothing.
proc connect_scan_out {name net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set target [[$driver getInst] findITerm A]
    set old [$target getNet]
  } else {
    set buffer [odb::dbInst_create $block [output_buffer_master] "scan_out_buffer_[$bterm getId]"]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [[$block getCoreArea] xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block "scan_out_net_[$bterm getId]"]
    $bterm disconnect
    $bterm connect $output_net
    [$buffer findITerm Y] connect $output_net
    set target [$buffer findITerm A]
    set old $port_net
  }
  $target disconnect
  $target connect $net
  if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    foreach iterm [$old getITerms] {
      set tie [$iterm getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

proc stitch {chain flops} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]"]
    }
    set previous [$output getNet]
  }
  connect_scan_out "scan_out\[$chain\]" $previous
  puts [format "scan chain %d: %d flops" $chain [llength $flops]]
}

set core_flops [dict get $domains core_clk]
set chain 0
foreach band [split_bands $core_flops $::env(SCAN_CHAINS_CORE)] {
  stitch $chain [grouped_order $band]
  incr chain
}
stitch $chain [grouped_order [dict get $domains ingress_clk]]

foreach clock [dict keys $domains] {
  if {$clock ni {core_clk ingress_clk}} {
    utl::error FLW 11 "scan flops on an unknown clock root '$clock'"
  }
}
