source [file join [file dirname [info script]] strip.tcl]

set block [ord::get_db_block]
source [file join [file dirname [info script]] cts_gates.tcl]
source [file join [file dirname [info script]] cts_fold.tcl]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] cts_leaves.tcl]
source [file join [file dirname [info script]] cts_balance.tcl]
source [file join [file dirname [info script]] cts_sram.tcl]
detailed_placement

# Port budgets count from the registers' mean arrival, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at both corners
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
