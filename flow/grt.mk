# Settings of the global routing stage, given on the stage's command line so that a change to
# them reruns global routing and what follows.

# The global route stage's own repair_design and repair_timing are skipped. With global-route
# parasitics, repair_design rerouted the congested channel around the mapper's point table for
# every net it touched, and took 4 minutes per 1,000 of the block's 96,000 nets (130 minutes
# projected). Setup and hold were repaired after the clock tree, the scan enable is buffered
# before global routing (flow/route_pre.tcl), and setup is repaired again after detailed
# routing by the ECO stage (flow/eco.tcl).
ROUTE_SKIP_INCREMENTAL_REPAIR = 1

# Margins of the repair before global routing (flow/route_pre.tcl): setup in ps at SS, and the hold
# uncertainty in ps of the point table's registers in that repair, against the SDC's 10 ps.
ROUTE_SETUP_MARGIN = 35
ROUTE_TABLE_HOLD_UNCERTAINTY = 40
