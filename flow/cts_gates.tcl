# Clock gates and gate drivers after the tree is built (sourced by flow/cts_post.tcl). The tree
# builder moves each clock gate whose gated net it is given as a root to the middle of that net's
# sinks. Every point table entry has its flip-flops in every bit column of the table, so all 64
# table gates land on one spot: in the clock tree database of the stitch by clock gate, 46 of them
# (13.4 um2) stood in the densest 10 x 10 um window (68% cell area), and every gate had moved about
# 40 um east of the gate driver that flow/cts_spine.tcl had placed at the gates' earlier places.
# In the fourth pass that wire gave 85 ps of delay and 256 ps of slew at FF.
#
# The table's gates are set on an even grid over the middle CTS_GATE_SPREAD of the box that holds
# the central 80% of the table's flip-flops in x and in y, each gate driver's gates next to each
# other, and then every gate driver of the spine is moved to the middle of the gates that it
# drives. Detailed placement in flow/cts_post.tcl legalizes them.

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the table's gates, each with the name of its gate driver, and the centres of the table's flops
set gates {}
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {![string match $::env(CTS_FOLD_GATES) [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 42 "cts: clock gate [$inst getName] has no clock driver"
    }
    lappend gates [list [[$driver getInst] getName] [$inst getName] $inst]
  } elseif {[string match SDFH* $master]} {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $gates] == 0 || [llength $xs] == 0} {
  utl::error FLW 43 "cts: no clock gate or flip-flop matches CTS_FOLD_GATES ($::env(CTS_FOLD_GATES))"
}

proc middle_span {values fraction} {
  set sorted [lsort -integer $values]
  set n [llength $sorted]
  set low [lindex $sorted [expr {int(0.1 * $n)}]]
  set high [lindex $sorted [expr {int(0.9 * $n) - 1}]]
  set middle [expr {($low + $high) / 2.0}]
  set half [expr {($high - $low) * $fraction / 2.0}]
  return [list [expr {$middle - $half}] [expr {$middle + $half}]]
}
lassign [middle_span $xs $::env(CTS_GATE_SPREAD)] x0 x1
lassign [middle_span $ys $::env(CTS_GATE_SPREAD)] y0 y1
set count [llength $gates]
set columns [expr {max(1, int(round(sqrt($count * ($x1 - $x0) / max(1.0, $y1 - $y0)))))}]
set rows [expr {int(ceil(double($count) / $columns))}]

# column by column from the west, each from the south, gates of one driver next to each other
set index 0
foreach gate [lsort -dictionary -index 1 [lsort -dictionary -index 0 $gates]] {
  set inst [lindex $gate 2]
  set column [expr {$index / $rows}]
  set row [expr {$index % $rows}]
  set x [expr {int($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) - [[$inst getMaster] getWidth] / 2}]
  set y [expr {int($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
  $inst setLocation $x $y
  incr index
}
puts [format "cts: %d point table clock gates on %d x %d over x %.2f to %.2f um, y %.2f to %.2f um" \
  $count $columns $rows [expr {$x0 / $scale}] [expr {$x1 / $scale}] [expr {$y0 / $scale}] [expr {$y1 / $scale}]]

# every gate driver of the spine to the middle of its gates
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match core_clk_gates_* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
  if {$loads == 0} {
    continue
  }
  lassign [centre $inst] old_x old_y
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  incr moved
}
if {$moved == 0} {
  utl::error FLW 44 "cts: no gate driver (core_clk_gates_*) found"
}
puts [format "cts: %d gate drivers moved to the middle of their gates, %.1f um on average" \
  $moved [expr {$distance / $moved / $scale}]]
