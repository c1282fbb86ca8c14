source [file join [file dirname [info script]] eco_common.tcl]

eco_load $::env(RESULTS_DIR)/5_2_route.odb
eco_read_timing $::env(ECO_SDC) $::env(RESULTS_DIR)/5_4_eco_before.spef 1
eco_begin

# Layout fixes ahead of the timing repair, so that it times their delays (flow/eco_layout_fixes.tcl):
# a buffer at each input port that the flow's port buffering skipped, stronger clock leaf buffers
# where the routed wires left register clock pins over the leaf slew limit, and a leaf buffer of its
# own for a register clock pin far from the other sinks of a leaf that is still over it.
source [file join [file dirname [info script]] eco_layout_fixes.tcl]
foreach port $::env(ECO_BUFFER_PORTS) {
  eco_buffer_input_port $port $::env(ECO_PORT_BUFFER)
}
eco_size_clock_leaves $::env(CTS_LEAF_BUFFERS) $::env(ECO_CLOCK_LEAF_SLEW) \
  $::env(REPORTS_DIR)/5_5_eco_clock_leaves.txt
eco_split_far_clock_sinks $::env(CTS_LEAF_BUFFERS) $::env(ECO_CLOCK_LEAF_SLEW) $::env(ECO_CLOCK_FAR_SINK) \
  $::env(REPORTS_DIR)/5_5_eco_clock_far.txt

# Buffers for slew and hold are kept out of SLVT, so that what the SLVT limit leaves goes to setup.
set slvt_cells [get_lib_cells */*_ASAP7_75t_SL]

# slew, capacitance and fanout
set_dont_use $slvt_cells
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

# setup, worst at SS: threshold voltage swaps first, since a swap keeps the cell's outline and pins
# and so its wires (flow/eco_common.tcl leaves its nets routed); the moves that change nets then
# take only what the swaps leave, so that the detailed route after the repair has less to do
unset_dont_use $slvt_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -repair_tns 100 -skip_last_gasp -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose

# hold at every corner: threshold voltage swaps to slower twins first on cells with setup slack to
# spare, which keep every wire, then hold buffers for what is left
set hold_swaps [hold_vt_swaps $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) 3 \
  $::env(REPORTS_DIR)/5_5_eco_hold_swaps.txt]
puts "eco: $hold_swaps cells swapped to a slower threshold voltage for hold"

# hold buffers at every corner, keeping the setup margin: without it, hold buffers can take the setup slack
# of the paths that share their nets (seen on the sixth pass's global route, flow/route_pre.tcl)
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -verbose

set share [expr {100.0 * [slvt_count] / [logic_cell_count]}]
puts [format "eco: SLVT %.2f%% of cells after the repair" $share]
if {$share > $::env(ECO_SLVT_LIMIT_PCT)} {
  utl::error FLW 30 [format "SLVT is %.2f%% of cells, over the limit of %s%%" $share $::env(ECO_SLVT_LIMIT_PCT)]
}

eco_end 5_route
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
