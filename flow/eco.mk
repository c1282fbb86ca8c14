# Settings of the repair after detailed routing (flow/eco_repair.tcl), and of the timing
# sessions that it shares with the ECO rounds (flow/eco_timing.tcl).

# Setup margin in ps over the flow's own extraction. On the fifth pass's routed database the
# flow's extraction and sign-off gave the same figures to 0.1 ps (setup at SS -27.3 ps over 26
# endpoints, -195.5 ps in all; hold +18.9, +6.5 and -15.8 ps at SS, TT and FF; the SDC carries
# sign-off's derates, 10% on the SRAMs' typical-only views among them), so the margin covers only
# the nets that the repair reroutes, which it times from placement estimates until they are
# extracted again. A margin of 20 ps had the fifth pass's repair change 718 cells and 1,406 nets
# and its detailed route stop twice (DRT-1231); a smaller repair leaves the router less to do.
ECO_SETUP_MARGIN = 5

# Hold margin in ps at every corner, for the same reason (the fifth pass: 696 endpoints under
# 10 ps at FF, 670 hold buffers, where 37 endpoints failed).
ECO_HOLD_MARGIN = 4

# Inputs that the functional SDC holds by case analysis, which the flow's port buffering skips, get
# their port buffer in the repair (sign-off wants a buffer at each port that switches, and the shift
# mode switches the scan enable).
ECO_BUFFER_PORTS = scan_en
ECO_PORT_BUFFER = BUFx4f_ASAP7_75t_L

# Register clock pin slew limit in ps at the slow corner for the clock leaf buffers, which take the
# next stronger buffer of CTS_LEAF_BUFFERS while a sink is over it. Sign-off allows 60 ps at TT. On
# the seventh pass's base, the routed leaves reached 94.2 ps at SS and 73.6 ps at TT (point table
# entry 39), and a leaf whose slew comes from its wire has nearly the same slew at both corners
# (57.8 ps at SS, 54.2 ps at TT), so the limit at SS is set below sign-off's at TT. With 55 ps, the
# resizes on that database's sign-off parasitics left 52.4 ps at TT.
ECO_CLOCK_LEAF_SLEW = 55

# Distance in um (Manhattan) from the median point of a leaf's register sinks beyond which a sink
# of a leaf still over ECO_CLOCK_LEAF_SLEW after the sizing gets a leaf buffer of its own
# (flow/eco_layout_fixes.tcl). On the eighth pass's base, two synchronizer first stages were 94 and
# 125 um from the other sinks of BUFx16f leaves and read 78.4 and 68.7 ps at SS (71.6 ps at TT at
# sign-off). A trial of this split on that database's parasitics found no other sink of those two
# leaves over 14 um from the median, and gave the two pins 11.3 and 14.1 ps at SS on placement
# estimates, against 58.6 and 74.1 ps before it.
ECO_CLOCK_FAR_SINK = 40

# the specification's limit on SLVT cells, in percent of all cells
ECO_SLVT_LIMIT_PCT = 25

# slew and capacitance margins in percent of the Liberty limits
ECO_SLEW_MARGIN = 10
ECO_CAP_MARGIN = 10

# The functional SDC holds the scan enable at 0, which would leave the shift paths without hold
# repair, so the repair leaves it free.
ECO_FREE_PORTS = scan_en

# The detailed router's iterations work over every violation on the die, not only over the
# rerouted nets, so the repair stops where the route stage does.
ECO_ROUTE_END_ITERATION = $(ROUTE_END_ITERATION)
# detailed routing attempts of the repair, each after taking the wires off the nets of pins that
# the router found without an access point (flow/eco_common.tcl)
ECO_ROUTE_ATTEMPTS = 4
# incremental: only the nets that the repair changed, and after a DRT-1231 stop those that the
# router named, lose their wires before detailed routing; full: the whole block is routed again from
# its guides at once (flow/eco_common.tcl)
# On the sixth pass the incremental route of a repair that changed 32 nets stopped with DRT-1231
# twice, on a scan enable pin (the fifth pass's first stop, on the same pin) and on a point table D
# pin, neither on a changed net, and each attempt left more violations than the last (602, 1,204,
# 1,561 in its first iteration), while the routing stage routes the whole block from its guides to
# no violation in about an hour on 14 threads. So the repair routes the whole block again.
ECO_ROUTE_MODE = full

# Sign-off times SS, TT and FF, and hold has to be met at all three, so every session loads
# the typical libraries as a third corner. The first corner is the slow one.
ECO_CORNERS = CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'

ECO_BASE_SDC = constraints/llucmajor_fec_func.sdc
ECO_CLOCK_SDC = constraints/llucmajor_fec_eco_func.sdc
