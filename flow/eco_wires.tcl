# Threshold voltage swaps on a routed database, and the check that every net is still wired.
#
# OpenDB's swapMaster takes the wires off every net at the cell's pins, even when the new master has
# the same outline and pins. On the first try of ECO round 1 at 0.909 ns, 62 swaps left 169 nets with
# no wire in the round's database, which the round did not route again since their pins had not
# moved. A threshold voltage swap keeps each pin where it was, so its wires are taken off the nets
# before the swap and put back after it.
proc swap_keeping_wires {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {![same_footprint [[$inst getMaster] getName] $master_name]} {
    error "eco: [[$inst getMaster] getName] and $master_name differ in outline or pins, so the wires can't stay"
  }
  set saved {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $wire detach
    lappend saved $net $wire
  }
  $inst swapMaster $master
  foreach {net wire} $saved {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
}

# Fails when any signal or clock net with two or more pins has no wire: such a net is open in the
# database, and extraction leaves it out, which times it with no wire at all.
proc check_wired_nets {label} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "$label: [llength $open] nets with two or more pins have no wire, among them [lrange $open 0 4]"
  }
  puts "$label: every net with two or more pins has a wire"
}
