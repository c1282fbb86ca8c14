# Timing repair on global route parasitics, after global routing (POST_GLOBAL_ROUTE_TCL).
#
# The repair before global routing (flow/route_pre.tcl) works on placement estimates. On the sixth
# pass's global route those estimates proved short: setup at SS was -36.6 ps over 27 endpoints
# (g_queue[3] residue_data, from u_mode_adapter.queue_flush), and hold failed at every corner, worst
# -20.2 ps at FF over 78 endpoints (LDPC parity SRAM write data, scan inputs), where placement had
# shown setup 35 ps and hold 10 ps to spare. So setup and hold are repaired again here on the global
# route's own parasitics, and the nets that the repair changes are routed again incrementally, so
# that the guides that detailed routing reads cover them. Design rules are not repaired here: with
# global route parasitics repair_design took 4 minutes per 1,000 nets (flow/grt.mk).

# Scan enable stays free, as flow/route_pre.tcl left it, so the shift paths are repaired too.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

proc grt_post_report {tag} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      puts "grt_post: $tag $corner $delay worst slack [format %.1f [sta::time_sta_ui [$path slack]]] ps"
    }
  }
  puts "grt_post: $tag [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

grt_post_report before
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ROUTE_GRT_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(ROUTE_GRT_HOLD_MARGIN) -setup_margin $::env(ROUTE_GRT_SETUP_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
estimate_parasitics -global_routing
grt_post_report after
write_guides $::env(RESULTS_DIR)/route.guide
