set_units -time ps -capacitance fF

# core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ingress clock
create_clock -name ingress_clk -period 10000 [get_ports ingress_clk]
set_clock_uncertainty -setup 300 [get_clocks ingress_clk]
set_clock_uncertainty -hold 10 [get_clocks ingress_clk]

# mode
# Every scan flop takes SI. The enable is held at the flops' SE pins and not at the port, because an
# ICG whose SE is held by case analysis passes no clock edge in the timer and would leave every
# register behind it untimed. At the clock gates scan_en is an ordinary input, which opens them.
set scan_enables {}
foreach flop [get_cells -filter "ref_name =~ SDF*" *] {
  lappend scan_enables [get_pins [get_full_name $flop]/SE]
}
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs -no_clocks]
set_load 10 [all_outputs]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port budget reference
# Port budgets count from the registers' mean clock arrival. Once the tree is built, they are set
# against the clock pin of the register nearest that mean, which the timer follows at each corner.
# Before the tree they count from the clock itself. The SRAM clock pins are not sinks of the
# register tree, so they are left out of the mean. With several corners in one session, the mean
# is taken over the early arrival at the fastest and the late arrival at the slowest.
set port_reference [dict create core_clk {-clock core_clk} ingress_clk {-clock ingress_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
  foreach clock_name [dict keys $port_reference] {
    set latencies {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      if {$late < $early} {
        error "shift mode: [get_full_name $pin] has no clock arrival"
      }
      lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin] $pin]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
    set ranked [lmap entry $latencies {list [expr {abs([lindex $entry 0] - $mean)}] {*}[lrange $entry 1 2]}]
    set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    dict set port_reference $clock_name [list -clock $clock_name -reference_pin $nearest]
  }
}

# ingress and replies
set ingress_clock [dict get $port_reference ingress_clk]
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tdest[*] s_axis_tvalid m_axis_reply_tready}]
set ingress_outputs [get_ports {s_axis_tready s_axis_space[*] m_axis_reply_tdata[*] m_axis_reply_tlast m_axis_reply_tvalid}]
set_input_delay {*}$ingress_clock -max 900 $ingress_inputs
set_input_delay {*}$ingress_clock -min 0 $ingress_inputs
set_output_delay {*}$ingress_clock -max 900 $ingress_outputs
set_output_delay {*}$ingress_clock -min 0 $ingress_outputs

# shaper
set core_clock [dict get $port_reference core_clk]
set shaper_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core_clock -max $shaper_delay [get_ports shaper_ready]
set_input_delay {*}$core_clock -min 0 [get_ports shaper_ready]
set_output_delay {*}$core_clock -max $shaper_delay [get_ports {shaper_i[*] shaper_q[*] shaper_sof shaper_sosf shaper_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {shaper_i[*] shaper_q[*] shaper_sof shaper_sosf shaper_valid}]

# scan chains, seven on the core clock and one on the ingress clock
set scan_delay [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $scan_delay $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_delay $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$ingress_clock -max $scan_delay [get_ports {scan_in[7]}]
set_input_delay {*}$ingress_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ingress_clock -max $scan_delay [get_ports {scan_out[7]}]
set_output_delay {*}$ingress_clock -min 0 [get_ports {scan_out[7]}]
# The scan enable reaches only the core clock's gates once the flops' SE pins are held. Its net
# spreads to every scan flop through about 6 ns of buffers, so it keeps the smallest port budget
# of this mode rather than that of the scan data ports.
set scan_enable_delay [expr {0.09 * $core_period}]
set_input_delay {*}$core_clock -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# clock crossings
# Paths between the clocks are Gray pointers and handshake bits into two-flop synchronizers,
# and FIFO words that stay still while their pointer crosses. The bound keeps the pointer
# bits within one core period of each other.
set crossing_delay 900
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks ingress_clk] -to [get_clocks core_clk]
# the same bound from the core side (reply FIFO words, reply pointer, quiesce handshake)
set_max_delay $crossing_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ingress_clk]
# the clocks are asynchronous, so hold between them has no fixed phase to check
set_false_path -hold -from [get_clocks ingress_clk] -to [get_clocks core_clk]
# the clocks are asynchronous, so hold between them has no fixed phase to check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ingress_clk]

# resets
# The reset bound runs from the pin, so the reset ports count from the clock edge itself and not
# from the registers' mean arrival.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ingress_clk 0 [get_ports ingress_rst_n]
# Both resets are asynchronous and reach only the first stage of their synchronizers.
set_max_delay $crossing_delay -ignore_clock_latency -from [get_ports {core_rst_n ingress_rst_n}]
# an asynchronous reset has no clock edge to hold against
set_false_path -hold -from [get_ports {core_rst_n ingress_rst_n}]
