# Settings of the timing ECO on the routed database (flow/eco.tcl), in ps and percent of the
# block's cells. The hold margin is that of the clock tree stage.
ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN = 10
ECO_MAX_BUFFER_PERCENT = 1
