# Settings of the timing ECO on the routed database (flow/eco.tcl).
# Setup margin in ps over the flow's own extraction. The flow's extraction and sign-off's are
# not the same, and the stock flow's last slack has been seen up to 25 ps off sign-off's on a
# small ASAP7 block, so swaps aim 20 ps above zero.
ECO_SETUP_MARGIN = 20
