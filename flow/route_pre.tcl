# The written SDC holds the port delays as numbers. Read the constraints again, so that repair
# after global routing counts port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# The functional SDC holds scan_en at 0, so repair never saw its 16,000 scan flops. It is left
# free from here on, so that repair buffers it and times the shift paths, and sign-off's modes
# hold it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -verbose
detailed_placement

# Global routing keeps more of M2 to M4 free. In the second pass, with the platform's 25% on every
# layer, global routing filled M2 to 50.6%, M3 to 44.4% and M4 to 38.5% while M5 to M7 stayed under
# 13%, and the first iteration of detailed routing then left 46,980 violations, 26,500 of them on
# M2 and 12,000 on M3. Less capacity on the low layers sends longer nets up.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
# The third pass left M6 under 20% used along most of the strip while M4 carried 52%, so M4 keeps
# more of its capacity free and the long lengthwise nets go up to M6.
set_global_routing_layer_adjustment M4 0.40
set_global_routing_layer_adjustment M5-M7 0.25

# Clock nets are routed on M4 and above. The clock tree is built and balanced with its wires
# estimated on M5 (flow/cts_pre.tcl), and the platform's clock layer setting is made in the
# floorplan session only, so global routing had put clock nets on M2 and M3 as well. In the fourth
# pass the net from one point table gate driver to its nine clock gates was routed mostly on M2 and
# M3: 85 ps of wire delay and 256 ps of slew at a gate's clock pin at FF, the table's clock 148 ps
# behind the registers that load it, and 2,237 hold buffers in the repair after routing.
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
