# Scan chains of a routed database, for the routed check (sourced by flow/report_routed.tcl after
# flow/report_place.tcl). The placement report follows at most 8 buffers and inverters from one
# chain member to the next, which holds before hold repair. After routing, hold repair strings
# more between a scan input and its first flop: on the eighth pass's base, a port buffer, a hold
# buffer and six delay buffers ahead of the first flop of chains 3, 4 and 5, and the placement
# report's tracer found no flop on them. Here the walk goes through up to 64 levels (the
# environment's ROUTED_SCAN_DEPTH instead, where set), and the chains line of the routed facts is
# written again from it. A chain that the walk cuts short fails the floorplan check's count of
# scanned flops.
set routed_scan_depth 64
if {[info exists ::env(ROUTED_SCAN_DEPTH)]} {
  set routed_scan_depth $::env(ROUTED_SCAN_DEPTH)
}

proc routed_next_scan_flop {net visited depth_limit} {
  set frontier [list $net]
  set end ""
  for {set depth 0} {$depth < $depth_limit && [llength $frontier]} {incr depth} {
    set following {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ($end eq "" || [string match scan_out* [plain_name [$bterm getName]]])} {
          set end [plain_name [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && ![dict exists $visited [$inst getId]]} {
          return [list $inst ""]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          lappend following [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $following
  }
  return [list NULL $end]
}

set routed_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [plain_name [$bterm getName]] -> chain]} {
    continue
  }
  set clocks {}
  set length 0
  set visited {}
  set net [$bterm getNet]
  set end ""
  while {$net ne "NULL"} {
    lassign [routed_next_scan_flop $net $visited $routed_scan_depth] inst end
    if {$inst eq "NULL"} {
      break
    }
    dict set visited [$inst getId] 1
    incr length
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$inst findITerm QN] getNet]
  }
  lappend routed_chains [format "{\"scan_in\": %d, \"flops\": %d, \"clocks\": %s, \"end\": %s}" $chain $length \
    [json_list [lmap clock $clocks { json_string $clock }]] [json_string $end]]
}

set facts_file $reports/3_place_facts.json
set channel [open $facts_file r]
set text [read $channel]
close $channel
set line [string map {\\ \\\\ & \\&} "  \"chains\": [json_list $routed_chains]"]
set count [regsub -line {^  "chains": \[.*\]$} $text $line text]
if {$count != 1} {
  utl::error FLW 74 "routed scan chains: $facts_file has $count chains lines, not one"
}
set channel [open $facts_file w]
puts -nonewline $channel $text
close $channel
puts "routed scan chains: [llength $routed_chains] chains traced through up to $routed_scan_depth levels"
