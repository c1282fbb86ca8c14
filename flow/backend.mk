# clock tree
export PRE_CTS_TCL = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl
# The tap nets, the gated nets and the ingress clock are added as -clk_nets by flow/cts_spine.tcl.
# Dummy loads are off, since the leaves are sized for their loads afterwards.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
# layers of the clock wires in the tree's estimate: one layer, or a horizontal and a vertical one
export CTS_CLOCK_LAYERS = M5

# spine: entry buffer, trunk, arms with their taps, gate taps and gate drivers (flow/cts_spine.tcl)
export CTS_ENTRY_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_SPINE_BUFFER = BUFx16f_ASAP7_75t_SL
export CTS_SPINE_SEGMENT = 110
export CTS_SPINE_TAPS = 8
# middle: a trunk from the pin to the middle of the strip and two arms from there; pin: one trunk
# from the pin to the west end, with every tap on it
export CTS_SPINE_TRUNK = pin
# where the two arms part, as a fraction of the sinks' extent from the west
export CTS_SPINE_SPLIT = 0.5
export CTS_GATE_GROUP = 20
export CTS_GATE_CELL = ICGx5_ASAP7_75t_L
# a group of fewer clock gates than this hangs on its gate tap without a gate driver, and a tap
# with fewer gates and gate drivers than CTS_GATE_TAP_MIN has no gate tap
export CTS_GATE_DRIVER_MIN = 2
export CTS_GATE_TAP_MIN = 2

# after the tree: the fold, leaf sizing and balancing (flow/cts_fold.tcl, cts_leaves.tcl, cts_balance.tcl)
export CTS_FOLD_GATES = *u_point_table*
export CTS_FOLD_EXTRA = *u_stream_queue.u_data_gate.u_icg
export CTS_GATE_SPREAD = 1.0
export CTS_LEAF_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L
export CTS_LEAF_SLEW = 65
# layers of the leaf nets' estimate while the leaves are sized; empty for the tree's own estimate
export CTS_LEAF_LAYERS =
export CTS_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CTS_DELAY_STEP = 20
export SRAM_CLOCK_LEAD = 40
export SRAM_CLOCK_WINDOW = 20 60
# The wire from an SRAM's relay (BUFx8) to its clock buffer is held to SRAM_TAP_REACH of Manhattan
# distance, with a repeater for each further SRAM_TAP_REACH. The wire, not its driver, sets the
# slew at the far end: 42 ps at 60 um and 74 ps at 90 um at the slow corner, against 38 and 70 ps
# from a BUFx12, so 70 um keeps it near 52 ps, under CTS_LEAF_SLEW.
export SRAM_TAP_REACH = 70
export SRAM_TAP_ROUNDS = 6
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# the clock tree's inner nets, which global routing keeps at or above this layer (flow/route_pre.tcl)
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = flow/route_pre.tcl
# clock wires in the repair before global routing: platform (its average wire) or tree (as the tree
# stage estimated them, CTS_CLOCK_LAYERS)
export ROUTE_CLOCK_ESTIMATE = platform
# the routing stage's own settings are in flow/route.mk

# finish
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl

# reports
export SKIP_REPORT_METRICS = 1
