# Fails when a signal or clock net with two or more pins has no wire. Such a net is open, and
# extraction leaves it out, which times it with no wire at all. The global router's incremental mode
# takes the wires off every net of a cell swapped while it runs, and the rounds route again only the
# nets whose pins moved: on the first try of round 1, 62 swaps left 169 nets open this way.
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
