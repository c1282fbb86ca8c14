# SRAM clock taps, after the balancing (sourced by flow/cts_post.tcl). Each SRAM clock pin joins the
# free core clock tree SRAM_CLOCK_LEAD ahead of the mean arrival of its own registers, the
# flip-flops that drive its inputs and those that take its read data. Those are the paths whose
# hold and setup the lead moves. Arrivals along the strip differ by more than the 40 ps window, so
# the mean of all registers says little about any one SRAM.

set lead $::env(SRAM_CLOCK_LEAD)
lassign $::env(SRAM_CLOCK_WINDOW) lead_low lead_high
set reach [dbu $::env(SRAM_TAP_REACH)]
set step $::env(CTS_DELAY_STEP)
set block [ord::get_db_block]
estimate_parasitics -placement

# Names with escaped brackets don't survive a pattern, so pins are reached from cells.
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      return $pin
    }
  }
  utl::error FLW 21 "[get_full_name $cell] has no clk pin"
}

proc mean_time {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# register clock pins of the core clock by cell name
set register_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    continue
  }
  dict set register_pins [get_full_name $cell] $pin
}
set core_mean [mean_time [dict values $register_pins]]

# the registers of each SRAM
set srams [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $srams] != [dict size $::sram_clock_nets]} {
  utl::error FLW 22 "[llength $srams] SRAMs found, [dict size $::sram_clock_nets] were taken off the tree"
}
foreach cell $srams {
  set name [get_full_name $cell]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  set found {}
  foreach other [concat [get_fanin -to $inputs -flat -only_cells -startpoints_only] \
    [get_fanout -from $outputs -flat -only_cells -endpoints_only]] {
    set other_name [get_full_name $other]
    if {[dict exists $register_pins $other_name]} {
      dict set found $other_name [dict get $register_pins $other_name]
    }
  }
  if {[dict size $found] == 0} {
    utl::error FLW 24 "$name exchanges data with no register of the core clock"
  }
  dict set sram_registers $name [dict values $found]
}

# Places on the free tree where an SRAM clock pin can join, each with its arrival: the input pins
# of every buffer from the port down, through the entry buffer, trunk, arms, taps, gate taps, gate
# drivers, delay cells and local trees. The walk stops at clock gates. The port's net is passed
# through but not offered, since the entry buffer is there to give the port's driver one input.
# Nets driven by a delay cell are not offered either, because a BUFx2 slows by a few ps for every
# relay input added: four SRAMs joined on one moved their registers' mean by 5 ps between rounds.
set buffer_cells {}
foreach cell [get_cells -filter "ref_name =~ BUF*"] {
  dict set buffer_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
set taps {}
set frontier [list [$block findNet core_clk]]
while {[llength $frontier]} {
  set following {}
  foreach net $frontier {
    set driver [$net getFirstOutput]
    set offered [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne $::env(CTS_DELAY_BUFFER)}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set input_pin [get_pins -of_objects [dict get $buffer_cells [$inst getName]] -filter "direction == input"]
      lassign [$iterm getAvgXY] found x y
      if {$offered} {
        lappend taps [list $net [get_property $input_pin arrival_max_rise] $x $y]
      }
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend following $next
      }
    }
  }
  set frontier $following
}
puts "cts: [llength $taps] buffer inputs on the free core clock tree can take an SRAM clock pin"

# Of the places within SRAM_TAP_REACH, one that is within half a delay cell of the wanted time.
# Where none is, the latest early one with a chain of delay cells, counted at CTS_DELAY_STEP each.
# Where no place within reach is early enough, which happens at the ends of the strip, the search
# goes out by another SRAM_TAP_REACH for each repeater on the wire, counted at repeater_delay.
# Nets whose driver could not hold the branch's slew for this SRAM are left out.
set repeater_delay 40.0
proc choose_tap {taps wanted x y reach step banned repeater_delay} {
  set first ""
  for {set repeaters 0} {$repeaters < 3} {incr repeaters} {
    set aim [expr {$wanted - $repeaters * $repeater_delay}]
    set best ""
    set early ""
    foreach tap $taps {
      lassign $tap net time tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $y) > ($repeaters + 1) * $reach || [lsearch -exact $banned $net] >= 0} {
        continue
      }
      if {$best eq "" || abs($time - $aim) < abs([lindex $best 1] - $aim)} {
        set best $tap
      }
      if {$time < $aim && ($early eq "" || $time > [lindex $early 1])} {
        set early $tap
      }
    }
    if {$best ne "" && abs([lindex $best 1] - $aim) <= $step / 2.0} {
      return [list $best $repeaters 0]
    }
    if {$early ne ""} {
      return [list $early $repeaters [expr {max(1, round(($aim - [lindex $early 1]) / double($step)))}]]
    }
    if {$first eq ""} {
      set first [list $best 0 0]
    }
  }
  return $first
}

# Each SRAM has a clock buffer of its own beside its clock pin, which loads the buffer with 25 fF,
# and a small relay buffer at the place where it joins the tree, so that the tree sees one buffer
# input and no wire. The relay drives the wire to the SRAM, with repeaters spaced evenly along it,
# and any delay cells sit beside the clock buffer. A join takes out the cells of an earlier one.
proc join_sram {name tap repeaters count} {
  lassign $tap net time x y
  set block [ord::get_db_block]
  set relay [dict get $::sram_relay $name]
  set input [$relay findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $relay setLocation $x $y

  set buffer [dict get $::sram_buffer $name]
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  foreach cell [dict get $::sram_chain $name] {
    set out [[$cell findITerm Y] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out
  }
  lassign [$buffer getLocation] buffer_x buffer_y
  set places {}
  for {set k 1} {$k <= $repeaters} {incr k} {
    set fraction [expr {$k / double($repeaters + 1)}]
    lappend places [list $::relay_master repeater [expr {round($x + ($buffer_x - $x) * $fraction)}] \
      [expr {round($y + ($buffer_y - $y) * $fraction)}]]
  }
  for {set k 0} {$k < $count} {incr k} {
    lappend places [list $::delay_master delay $buffer_x $buffer_y]
  }
  set net [[$relay findITerm Y] getNet]
  set cells {}
  foreach place $places {
    lassign $place master kind cell_x cell_y
    set cell_name [$buffer getName]_${kind}_[llength $cells]
    set cell [odb::dbInst_create $block $master $cell_name]
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block ${cell_name}_out]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    lappend cells $cell
  }
  $input connect $net
  dict set ::sram_chain $name $cells
}

# worst slew on an SRAM's branch, at the end of each wire and at the clock pin
proc branch_slew {name cell} {
  set worst [get_property [clock_pin $cell] slew_max]
  foreach inst [concat [dict get $::sram_chain $name] [list [dict get $::sram_buffer $name]]] {
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::relay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)]
set ::sram_buffer {}
set ::sram_relay {}
set ::sram_chain {}
set index 0
foreach cell $srams {
  set name [get_full_name $cell]
  set iterm [[sta::sta_to_db_inst $cell] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set relay [odb::dbInst_create $block $::relay_master sram_clock_relay_$index]
  set net [odb::dbNet_create $block sram_clock_relay_${index}_out]
  $net setSigType CLOCK
  [$relay findITerm Y] connect $net
  $relay setPlacementStatus PLACED
  dict set ::sram_buffer $name $buffer
  dict set ::sram_relay $name $relay
  dict set ::sram_chain $name {}
  dict set banned $name {}
  # the relay, its wire and the buffer are counted at 85 ps until they are measured
  dict set wanted $name [expr {[mean_time [dict get $sram_registers $name]] - $lead - 85.0}]
  incr index
}

# The wire to the buffer, its delay and the load that the joins add to the tree are known only
# afterwards, so each SRAM is measured, its wanted time corrected by its error, and joined again,
# for up to SRAM_TAP_ROUNDS rounds. An SRAM within half a delay cell of its aim keeps its join in
# the later rounds, so that the others settle against a tree that no longer changes under them:
# with every SRAM joined again in each of three rounds, the west end's queue swung between 21.5,
# 30.5 and 22.0 ps from its aim in one trial. The best round of each SRAM is kept.
set best {}
set settled {}
for {set round 1} {$round <= $::env(SRAM_TAP_ROUNDS)} {incr round} {
  foreach cell $srams {
    set name [get_full_name $cell]
    if {[dict exists $settled $name]} {
      continue
    }
    lassign [[[sta::sta_to_db_inst $cell] findITerm clk] getAvgXY] found pin_x pin_y
    set choice [choose_tap $taps [dict get $wanted $name] $pin_x $pin_y $reach $step [dict get $banned $name] $repeater_delay]
    if {[lindex $choice 0] eq ""} {
      utl::error FLW 25 "$name has no place on the clock tree within $::env(SRAM_TAP_REACH) um"
    }
    join_sram $name {*}$choice
    dict set chosen $name $choice
  }
  estimate_parasitics -placement
  set worst 0.0
  set worst_name ""
  set over 0
  foreach cell $srams {
    set name [get_full_name $cell]
    set error [expr {[get_property [clock_pin $cell] arrival_max_rise] - \
      [mean_time [dict get $sram_registers $name]] + $lead}]
    lassign [dict get $chosen $name] tap repeaters count
    if {[branch_slew $name $cell] > $::env(CTS_LEAF_SLEW)} {
      dict lappend banned $name [lindex $tap 0]
      incr over
      continue
    }
    if {![dict exists $best $name] || abs($error) < [lindex [dict get $best $name] 1]} {
      dict set best $name [list [dict get $chosen $name] [expr {abs($error)}]]
    }
    if {abs($error) > $worst} {
      set worst [expr {abs($error)}]
      set worst_name $name
    }
    if {abs($error) <= $step / 2.0} {
      dict set settled $name 1
    }
    dict set wanted $name [expr {[lindex $tap 1] + $repeaters * $repeater_delay + $count * $step - $error}]
  }
  puts [format "cts: round %d, SRAM clock pins within %.1f ps of their aim (%s), %d over the slew" \
    $round $worst $worst_name $over]
  if {$worst <= $step / 2.0 && $over == 0} {
    break
  }
}

# each SRAM back on the best join of the rounds, or its last one where every join was over the slew
foreach cell $srams {
  set name [get_full_name $cell]
  if {[dict exists $best $name]} {
    dict set chosen $name [lindex [dict get $best $name] 0]
  }
  join_sram $name {*}[dict get $chosen $name]
}
estimate_parasitics -placement

# report, then the window and the slew
puts [format "cts: %d core registers at %.1f ps on average" [dict size $register_pins] $core_mean]
set outside {}
set slow {}
foreach cell $srams {
  set name [get_full_name $cell]
  lassign [dict get $chosen $name] tap repeaters count
  set time [get_property [clock_pin $cell] arrival_max_rise]
  set pins [dict get $sram_registers $name]
  set mean [mean_time $pins]
  set ahead [expr {$mean - $time}]
  set slew [branch_slew $name $cell]
  puts [format "cts: %s from %s, %d repeaters, %d delay cells, clock at %.1f ps, %d registers at %.1f ps, %.1f ps ahead, branch slew %.1f ps" \
    $name [[lindex $tap 0] getName] $repeaters $count $time [llength $pins] $mean $ahead $slew]
  if {$ahead < $lead_low || $ahead > $lead_high} {
    lappend outside $name
  }
  if {$slew > $::env(CTS_LEAF_SLEW)} {
    lappend slow $name
  }
}
if {[llength $outside]} {
  utl::warn FLW 26 "[llength $outside] SRAM clock pins outside $lead_low to $lead_high ps ahead of their registers' mean: [join $outside]"
}
if {[llength $slow]} {
  utl::warn FLW 27 "[llength $slow] SRAM clock branches over $::env(CTS_LEAF_SLEW) ps of slew: [join $slow]"
}
if {[llength $outside] || [llength $slow]} {
  utl::error FLW 28 "SRAM clock taps out of their window or over the slew"
}
