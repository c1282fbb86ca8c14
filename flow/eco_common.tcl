source $::env(SCRIPTS_DIR)/load.tcl

# Loads a routed database with the libraries of every corner in CORNERS, without the SDC that
# the flow wrote, so that each session reads its own constraints exactly once.
proc eco_load {path} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $path
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# The SDC counts port budgets from the registers' mean clock arrival, so the parasitics are read
# before it. Its set_load calls are timed wrongly until the SPEF is read again, so they are read
# a second time after it. The corners share one SPEF, since ASAP7 has one set of extraction rules.
proc eco_read_timing {sdc spef {edits 0}} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # A session that edits has the resizer estimate the nets that it changes from placement. With the
  # global router as the source, buffering stopped on the routes that a routed database holds only
  # as guides (RSZ-0074). The extracted parasitics then replace the estimate on every net that exists.
  if {$edits} {
    estimate_parasitics -placement
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]

  # The functional SDC holds the scan enable at 0. Left free, the shift paths are timed and
  # repaired too, and sign-off's modes hold it again.
  foreach port [env_var_or_empty ECO_FREE_PORTS] {
    unset_case_analysis [get_ports $port]
  }
}

proc env_var_or_empty {name} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return {}
}

proc is_filler {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# name, master and location of every cell but the fillers
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# One line a cell (name, master, x, y, orientation in database units), which the round records
# compare with the base database's own list. Names are written as they are, without Tcl quoting.
proc write_cell_list {path} {
  set out [open $path w]
  dict for {name fields} [cell_state] {
    puts $out [join [list $name {*}$fields] " "]
  }
  close $out
}

# Fillers are taken out and the global router's incremental mode is started before any edit. The
# resizer reaches the router's incremental update with every change it makes, and crashed at its
# first swap in a session where that mode had not been started.
proc eco_begin {} {
  remove_fillers
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  set ::eco_cells_before [cell_state]
  set ::eco_pins_before [net_pins]
}

# pins of every signal net, to find the nets that an edit reconnected
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Nets whose pins were added, removed or reconnected, or whose cells moved or changed outline.
proc changed_nets {cells_before pins_before} {
  set block [ord::get_db_block]
  set nets {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set nets $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler $inst] || ![dict exists $cells_before $name]} {
      continue
    }
    set before [dict get $cells_before $name]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$before eq $now} {
      continue
    }
    # a threshold voltage swap keeps the outline and pins, so its wires stay
    if {[lrange $before 1 end] eq [lrange $now 1 end] && [same_footprint [lindex $before 0] [lindex $now 0]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  set found {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend found $net
    }
  }
  return $found
}

proc same_footprint {first second} {
  set db [ord::get_db]
  set a [$db findMaster $first]
  set b [$db findMaster $second]
  return [expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]
    && [regsub {_ASAP7_75t_(SL|L|R)$} $first ""] eq [regsub {_ASAP7_75t_(SL|L|R)$} $second ""]}]
}

# Legalizes the new and resized cells with every other cell locked, so that nothing else moves,
# takes the wires off each net whose pins changed, and routes those nets again, globally and then
# in detail. The detailed router keeps the wires that it finds and routes the nets without them.
proc eco_end {results_name} {
  set block [ord::get_db_block]
  set locked {}
  set placed {}
  dict for {name fields} $::eco_cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[lindex $fields 0] ne $master && ![same_footprint [lindex $fields 0] $master]} {
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # New cells keep a site from their neighbours, so that they don't cover the pin access of cells
  # whose wires stay. Names with escaped brackets (resized cells of the RTL) don't survive a
  # pattern, and those cells are few, so only the new cells' names are given.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && ![is_filler $inst] && [string first "\\" $name] < 0} {
      lappend placed $name
    }
  }
  if {[llength $placed]} {
    set_placement_padding -instances [get_cells -quiet $placed] -left 1 -right 1
    puts "eco: [llength $placed] new cells padded by a site each side"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set nets [changed_nets $::eco_cells_before $::eco_pins_before]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $nets] nets to route again"
  global_route -end_incremental
  if {[llength $nets] && [env_var_or_empty ECO_ROUTE_MODE] eq "full"} {
    eco_unroute_all
  }
  if {[llength $nets]} {
    set arguments [list -output_drc $::env(REPORTS_DIR)/${results_name}_drc.rpt -verbose 1]
    if {[env_var_exists_and_non_empty ECO_ROUTE_END_ITERATION]} {
      lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
    }
    eco_detailed_route $arguments
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/$results_name.odb
}

# worst path to every endpoint short of the margin at one corner, worst first
proc failing_paths {corner margin} {
  return [find_timing_paths -path_delay max -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
}

# The cells along the data part of a path, in order. Clock tree cells and clock gates are frozen,
# and macros can't change, so they are left out.
proc path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0 || ![editable $inst]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc editable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slvt_master {master_name} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master_name _ASAP7_75t_SL twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[switching_cell $inst] && [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# the standard cells that switch, on the basis of the routed-database report
proc switching_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP ENDCAP CORE_SPACER}
    && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc logic_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[switching_cell $inst]} {
      incr count
    }
  }
  return $count
}

proc dont_use {master_name} {
  foreach pattern [env_var_or_empty DONT_USE_CELLS] {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc master_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return [lsort $names]
}

proc drive_strength {whole fraction} {
  return [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
}

# The next stronger drive of the same cell at the same threshold voltage (NAND2x1p5 to NAND2x2),
# or an empty string.
proc stronger_master {master_name} {
  set pattern {^(.+)x([0-9]+)(p[0-9]+)?(f?)(_ASAP7_75t_(?:SL|L|R))$}
  if {![regexp $pattern $master_name -> stem whole fraction suffix flavour]} {
    return ""
  }
  set drive [drive_strength $whole $fraction]
  set db [ord::get_db]
  set pins [master_pins [$db findMaster $master_name]]
  set best ""
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp $pattern $name -> other_stem other_whole other_fraction other_suffix other_flavour]
          || $other_stem ne $stem || $other_flavour ne $flavour || [dont_use $name]
          || [master_pins $master] ne $pins || [get_lib_cells -quiet */$name] eq ""} {
        continue
      }
      set other_drive [drive_strength $other_whole $other_fraction]
      if {$other_drive > $drive && ($best eq "" || $other_drive < [lindex $best 0])} {
        set best [list $other_drive $name]
      }
    }
  }
  return [lindex $best 1]
}

# half perimeter of a net's pins in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($width + $height) / $units}]
}

# Each net along a path, as its driving pin and the load pin or output port that the path takes,
# both STA pins.
proc path_stages {path_end} {
  set stages {}
  set previous ""
  foreach pin [[$path_end path] pins] {
    if {$previous ne "" && [get_property $previous direction] eq "output"
        && ([get_property $pin direction] eq "input" || [$pin is_top_level_port])} {
      lappend stages [list $previous $pin]
    }
    set previous $pin
  }
  return $stages
}

# Instances added or moved against the base database, from the base's cell list, and the number
# that the limit still allows.
proc change_budget {} {
  set base {}
  set in [open $::env(ECO_BASE_CELLS) r]
  while {[gets $in line] >= 0} {
    set fields [split $line " "]
    dict set base [lindex $fields 0] [lrange $fields 1 end]
  }
  close $in
  set used 0
  dict for {name fields} [cell_state] {
    if {![dict exists $base $name] || [lrange [dict get $base $name] 1 2] ne [lrange $fields 1 2]} {
      incr used
    }
  }
  set limit [expr {int($::env(ECO_CHANGE_LIMIT_PCT) * [dict size $base] / 100.0)}]
  puts "eco: $used of [dict size $base] base cells added or moved so far, limit $limit"
  return [expr {$limit - $used}]
}

# A net on a failing path that spans at least min_span um gets a buffer halfway to the path's load
# when that load is far from the driver, and otherwise a stronger driver. Each costs one instance
# of the change limit.
proc size_or_buffer {driver load min_span tag budget_name log} {
  upvar $budget_name budget
  set driver_inst [sta::sta_to_db_inst [$driver instance]]
  if {$budget <= 0 || ![editable $driver_inst]} {
    return ""
  }
  set net [[sta::sta_to_db_pin $driver] getNet]
  set span [net_span $net]
  if {$span < $min_span} {
    return ""
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x0 y0
  lassign [[sta::sta_to_db_pin $load] getAvgXY] found x1 y1
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
  if {$distance >= $::env(ECO_LONG_NET_UM) / 2.0} {
    set name ${tag}_buffer_$::eco_buffers
    incr ::eco_buffers
    set location [list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]]
    insert_buffer -buffer_cell $::env(ECO_BUFFER_CELL) -load_pins [list $load] -location $location \
      -buffer_name $name -net_name ${name}_net
    puts $log [list buffer [$net getName] [format %.1f $span] $name]
    incr budget -1
    return buffer
  }
  set stronger [stronger_master [[$driver_inst getMaster] getName]]
  if {$stronger eq ""} {
    return ""
  }
  puts $log [list size [$driver_inst getName] [[$driver_inst getMaster] getName] $stronger [format %.1f $span]]
  replace_cell [$driver_inst getName] $stronger
  incr budget -1
  return size
}

# Every signal wire is taken off, so that the detailed router routes the whole block again from
# its guides, as the routing stage does.
proc eco_unroute_all {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of all $count routed signal nets taken off; the block is routed again from its guides"
}

# Detailed routing of the changed nets (ECO_ROUTE_MODE incremental), or of the whole block (full).
# On the fifth pass's routed database the incremental route stopped with DRT-1231, a pin without
# an access point, on pins of nets that the repair had not changed: once in its first iteration,
# and again, after the wires of the first pin's net were taken off, in its third. Each new attempt
# starts again from the first iteration. After each such stop the wires of each net newly named in
# this session's log are taken off and the router runs again, up to ECO_ROUTE_ATTEMPTS times in
# all. Routing the whole block again from its guides after a second stop, as this stage once did,
# is left to ECO_ROUTE_MODE full: on this block it is a detailed route of about 2.5 hours on 14
# threads (the sixth pass), against 15 to 85 minutes for an incremental attempt (fifth pass).
proc eco_detailed_route {arguments} {
  set block [ord::get_db_block]
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set seen {}
  for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
    if {![catch {detailed_route {*}$arguments} message]} {
      return
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set in [open $log r]
    set text [read $in]
    close $in
    set pins {}
    foreach line [split $text "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] && [lsearch -exact $seen $pin] < 0} {
        lappend pins $pin
        lappend seen $pin
      }
    }
    if {[llength $pins] == 0} {
      utl::error FLW 32 "detailed routing stopped with DRT-1231, but the log $log names no new pin"
    }
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 33 "DRT-1231 names $pin, whose cell is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: attempt $attempt stopped on $pin (DRT-1231); wires of [$net getName] taken off"
    }
  }
  utl::error FLW 31 "detailed routing stopped on pins without access point in $::env(ECO_ROUTE_ATTEMPTS) attempts"
}

# The slower twin of a cell at the same outline and pins (SL to L, L to R), or an empty string.
proc slower_master {master_name} {
  if {![regsub {_ASAP7_75t_SL$} $master_name _ASAP7_75t_L twin]
      && ![regsub {_ASAP7_75t_L$} $master_name _ASAP7_75t_R twin]} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""
      || [dont_use $twin] || ![same_footprint $master_name $twin]} {
    return ""
  }
  return $twin
}

# worst setup slack at any pin of an STA instance, in the user's time unit: through its outputs, and
# at a register's data inputs, whose setup time grows at a slower threshold voltage
proc worst_pin_setup {sta_inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# worst hold slack at any pin of an STA instance over the corners, in the user's time unit
proc worst_pin_hold {sta_inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold by threshold voltage. On the worst hold path to each endpoint short of the hold margin at any
# corner, each data cell is swapped to its slower twin (SL to L, L to R) when the worst setup slack
# at its pins stays at or above the setup margin afterwards and no new slew violation appears (a
# slower cell drives its net more weakly); otherwise the swap is undone.
# A swap keeps the outline and pins, so no wire changes, and it only adds delay to the paths through
# the cell, so no hold slack gets worse. What is left goes to the hold buffers. Each pass times again
# and takes the paths that still fail; a cell is swapped at most once a pass. Returns the swap count.
proc hold_vt_swaps {hold_margin setup_margin passes log_path} {
  set log [open $log_path w]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    # the cells are gathered before any swap, since an edit frees the paths of the last search
    set cells {}
    set paths 0
    foreach corner $::env(CORNERS) {
      foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack] {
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
    }
    set swapped 0
    set undone 0
    set slews [sta::max_slew_violation_count]
    dict for {name objects} $cells {
      lassign $objects inst sta_inst
      set master [[$inst getMaster] getName]
      set twin [slower_master $master]
      if {$twin eq "" || [worst_pin_setup $sta_inst] < $setup_margin} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set after [worst_pin_setup $sta_inst]
      if {$after < $setup_margin || [sta::max_slew_violation_count] > $slews} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        incr undone
        continue
      }
      puts $log [list $pass $name $master $twin [format %.1f $after]]
      incr swapped
    }
    incr total $swapped
    puts "eco: hold pass $pass, $paths paths short of the hold margin over the corners, $swapped cells swapped to a slower threshold voltage, $undone swaps undone for setup or slew"
    if {$swapped == 0} {
      break
    }
  }
  close $log
  return $total
}
