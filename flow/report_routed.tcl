source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# The placement facts and the floorplan check are taken again on the routed database, with
# REPORTS_DIR pointing to a folder of its own.
source [file join [file dirname [info script]] report_place.tcl]
source [file join [file dirname [info script]] scan_chains_routed.tcl]

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set out [open $::env(REPORTS_DIR)/6_routed_figures.txt w]

# skew and insertion delay at the registers on functional port paths, each clock and corner;
# the scan ports, which reach every scan flop through the enable, and the resets are left out
proc functional_ports {ports} {
  set kept {}
  foreach port $ports {
    if {![string match scan_* [get_full_name $port]] && ![string match *_rst_n [get_full_name $port]]} {
      lappend kept $port
    }
  }
  return $kept
}
set port_registers {}
foreach cell [get_fanout -from [functional_ports [all_inputs -no_clocks]] -flat -endpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] $cell
}
foreach cell [get_fanin -to [functional_ports [all_outputs]] -flat -startpoints_only -only_cells] {
  dict set port_registers [get_full_name $cell] $cell
}
if {![dict size $port_registers]} {
  utl::error FLW 31 "no registers found on port paths"
}
# Clock arrival at each register of a clock: the late arrival stands for the slow corner and the
# early one for the fast corner, in ps. Returns the clock, a dict of register name to a dict of
# corner to arrival, and a dict of corner to the mean arrival.
namespace eval clock_arrival {
  proc measure {clock} {
    set registers {}
    set sums {slow 0.0 fast 0.0}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq ""} {
        continue
      }
      set register [get_full_name [get_cells -of_objects $pin]]
      dict set registers $register [dict create slow $late fast $early]
      dict set sums slow [expr {[dict get $sums slow] + $late}]
      dict set sums fast [expr {[dict get $sums fast] + $early}]
    }
    set count [dict size $registers]
    if {!$count} {
      utl::error FLW 32 "no clock arrival found at the registers of $clock"
    }
    set means [dict create slow [expr {[dict get $sums slow] / $count}] fast [expr {[dict get $sums fast] / $count}]]
    return [list $clock $registers $means]
  }
}

puts $out "clock corner port_registers min_ps mean_ps max_ps skew_ps"
foreach clock {core_clk ingress_clk} {
  lassign [::clock_arrival::measure $clock] name registers means
  set found {}
  dict for {register corners} $registers {
    if {![dict exists $port_registers $register]} {
      continue
    }
    dict for {corner time} $corners {
      dict lappend found $corner $time
    }
  }
  if {![dict size $found]} {
    utl::error FLW 33 "no port register of $clock has a clock arrival"
  }
  dict for {corner times} $found {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "%s %s %d %.1f %.1f %.1f %.1f" $clock $corner [llength $times] $low \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
  }
}

# insertion delay over all registers, each clock and corner
puts $out "clock corner registers mean_insertion_ps"
foreach clock {core_clk ingress_clk} {
  lassign [::clock_arrival::measure $clock] name registers means
  dict for {corner time} $means {
    puts $out [format "%s %s %d %.1f" $clock $corner [dict size $registers] $time]
  }
}

# threshold voltage mix over the standard cells that switch
set counts {LVT 0 RVT 0 SLVT 0}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  switch -glob [$master getName] {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
  }
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
puts $out [format "cells %d lvt %d rvt %d slvt %d slvt_pct %.2f" $total [dict get $counts LVT] \
  [dict get $counts RVT] [dict get $counts SLVT] [expr {100.0 * [dict get $counts SLVT] / $total}]]

# buffers and delay cells that drive SRAM inputs
set sram_input_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      incr sram_input_buffers
      break
    }
  }
}
puts $out "sram_input_buffers $sram_input_buffers"
close $out
puts [read [open $::env(REPORTS_DIR)/6_routed_figures.txt]]
