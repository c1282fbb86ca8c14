# Two layout fixes that the repair after routing makes before it repairs timing
# (flow/eco_repair.tcl), so that the timing repair sees their delays.

# A buffer between an input port and its loads, placed just inside the port. The flow's port
# buffering (buffer_ports) skips an input that the SDC holds by case analysis, and the functional
# SDC holds the scan enable, so its port would drive scan flops' SE pins with no buffer between.
proc eco_buffer_input_port {port_name cell} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 40 "no port $port_name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      puts "eco: $port_name already drives one buffer ([$master getName])"
      return 0
    }
  }
  lassign [$bterm getFirstPinLocation] found x y
  if {!$found} {
    utl::error FLW 41 "port $port_name has no placed pin"
  }
  # two microns into the core from the pin, on the side that the pin faces
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr {2 * $units}]
  set x [expr {max([$core xMin] + $step, min([$core xMax] - $step, $x))}]
  set y [expr {max([$core yMin] + $step, min([$core yMax] - $step, $y))}]
  insert_buffer -net [get_nets $port_name] -buffer_cell [lindex [get_lib_cells */$cell] 0] \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name ${port_name}_port_buffer -net_name ${port_name}_buffered
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 42 "$port_name still drives [llength $loads] pins after its buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set out_net [[$buffer findITerm Y] getNet]
  puts "eco: $port_name buffered by [$buffer getName] ($cell), which drives [llength [$out_net getITerms]] pins on\
    [$out_net getName]"
  return 1
}

# The register clock pins' slew at the slow corner (the worst of the corners loaded), grouped by
# the cell that drives their net: a dict from the driving instance's name to its worst sink slew in
# ps and the instance. Only drivers whose master is in the list are kept.
proc eco_clock_leaf_slews {masters} {
  set worst {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property $cell ref_name] ni $masters} {
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slew $cell]
    }
  }
  return $worst
}

# Clock leaf buffers whose register sinks see more slew than the limit, at the routed parasitics,
# take the next stronger buffer of the list, until every sink is under the limit or the buffer is the
# strongest. The tree stage sizes the leaves against placement parasitics; routed wires can be
# slower. Writes one line a resize to the report and returns the number of resizes.
proc eco_size_clock_leaves {masters limit_ps report} {
  set out [open $report w]
  puts $out "# clock leaf buffers resized for register clock pin slew over $limit_ps ps (slow corner)"
  set resized 0
  for {set round 1} {$round <= [llength $masters]} {incr round} {
    set changed 0
    dict for {name found} [eco_clock_leaf_slews $masters] {
      lassign $found slew cell
      if {$slew <= $limit_ps} {
        continue
      }
      set master [get_property $cell ref_name]
      set next [lindex $masters [expr {[lsearch -exact $masters $master] + 1}]]
      if {$next eq ""} {
        puts $out "$name $master [format %.1f $slew] ps: already the strongest"
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$next] 0]
      puts $out "$name $master -> $next at [format %.1f $slew] ps"
      incr resized
      incr changed
    }
    if {!$changed} {
      break
    }
  }
  set over 0
  dict for {name found} [eco_clock_leaf_slews $masters] {
    set slew [lindex $found 0]
    if {$slew > $limit_ps} {
      incr over
      puts $out "over after resizing: $name [format %.1f $slew] ps"
    }
  }
  puts $out "resized $resized; $over leaf drivers still over"
  close $out
  puts "eco: $resized clock leaf buffer resizes, $over leaf drivers still over $limit_ps ps"
  return $resized
}

# The net at the top of a clock buffer's chain: its input net, followed up through buffers to the
# first net that a port or a cell other than a buffer drives (a clock gate, for a gated branch).
# Two leaves with the same top net carry the same clock with the same gating.
proc eco_clock_top_net {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 75 "clock buffer [$inst getName]: no top net within 64 buffers"
}

# Register clock pins that the tree builder hung on a leaf far from the leaf's other sinks. A
# synchronizer's first stage sits by the register of the other clock that drives it, and the tree
# builder can give it to a leaf whose other sinks are over 70 um away, whose wire then sets the
# pin's slew however strong the leaf is. After the leaf sizing, on each leaf still over the slew
# limit, a sink more than far_um (Manhattan) from the median point of the leaf's register sinks
# gets a leaf buffer of its own, placed at the sink and fed from the input net of the nearest other
# leaf that has the same top net (the same clock and gating), whose wire already reaches that
# leaf. Writes one line a sink to the report and returns the number of buffers added.
proc eco_split_far_clock_sinks {masters limit_ps far_um report} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $masters 0]]
  if {$master eq "NULL"} {
    utl::error FLW 76 "no master [lindex $masters 0]"
  }
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set register_pins $iterm 1
    }
  }
  # every leaf (a buffer of the list that drives a register clock pin), with its top net and place
  set leaves [eco_clock_leaf_slews $masters]
  set places {}
  dict for {name found} $leaves {
    set inst [sta::sta_to_db_inst [lindex $found 1]]
    dict set places $name [list $inst [eco_clock_top_net $inst] {*}[$inst getLocation]]
  }
  set out [open $report w]
  puts $out "# register clock pins more than $far_um um from the median of their leaf's sinks, on leaves over\
    $limit_ps ps (slow corner) after sizing, each given a leaf buffer ([$master getName]) of its own"
  set added 0
  set far_dbu [expr {$far_um * $units}]
  dict for {name found} $leaves {
    lassign $found slew cell
    if {$slew <= $limit_ps} {
      continue
    }
    lassign [dict get $places $name] leaf top
    set net [[$leaf findITerm Y] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![dict exists $register_pins $iterm]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} {
      puts $out "$name [format %.1f $slew] ps: [llength $sinks] register sink, nothing to split"
      continue
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set mid [expr {[llength $sinks] / 2}]
    set median_x [lindex $xs $mid]
    set median_y [lindex $ys $mid]
    foreach sink $sinks {
      lassign $sink iterm x y
      set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
      if {$distance <= $far_dbu} {
        continue
      }
      # the nearest other leaf with the same top net
      set nearest ""
      set best ""
      dict for {other place} $places {
        lassign $place other_inst other_top other_x other_y
        if {$other eq $name || $other_top ne $top} {
          continue
        }
        set d [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $d < $best} {
          set best $d
          set nearest $other_inst
        }
      }
      if {$nearest eq ""} {
        puts $out "$name: [[$iterm getInst] getName] is [format %.1f [expr {double($distance) / $units}]] um out,\
          but no other leaf has the top net [$top getName]"
        continue
      }
      set feed [[$nearest findITerm A] getNet]
      set buffer_name "clkbuf_far_${added}_[$top getName]"
      set buffer [odb::dbInst_create $block $master $buffer_name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf_net [odb::dbNet_create $block "clknet_far_${added}_[$top getName]"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $leaf_net
      $iterm disconnect
      $iterm connect $leaf_net
      puts $out [format "%s %.1f ps: %s/%s is %.1f um from the median of its %d sinks; %s at (%.2f, %.2f) um\
        fed from %s, the input of %s %.1f um away" $name $slew [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [expr {double($distance) / $units}] [llength $sinks] $buffer_name [expr {double($x) / $units}] \
        [expr {double($y) / $units}] [$feed getName] [$nearest getName] [expr {double($best) / $units}]]
      incr added
    }
  }
  puts $out "$added leaf buffers added"
  close $out
  puts "eco: $added far register clock pins given a leaf buffer of their own"
  return $added
}
