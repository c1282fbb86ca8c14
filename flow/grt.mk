# Settings of the global routing stage, given on the stage's command line so that a change to
# them reruns global routing and what follows.

# The global route stage's own repair_design and repair_timing are skipped. With global-route
# parasitics, repair_design rerouted the congested channel around the mapper's point table for
# every net it touched, and took 4 minutes per 1,000 of the block's 96,000 nets (130 minutes
# projected). Design rules, setup and hold are repaired before global routing on placement
# estimates (flow/route_pre.tcl), setup and hold again after it on its parasitics
# (flow/grt_post.tcl), and all of them after detailed routing (flow/eco_repair.tcl).
ROUTE_SKIP_INCREMENTAL_REPAIR = 1

# Setup margin in ps at SS of the repair before global routing (flow/route_pre.tcl)
ROUTE_SETUP_MARGIN = 35

# Margins of the repair after global routing, on its parasitics (flow/grt_post.tcl), in ps: setup
# at SS, and hold at every corner.
ROUTE_GRT_SETUP_MARGIN = 20
ROUTE_GRT_HOLD_MARGIN = 10
