include = "signoff/llucmajor_fec.limits.toml"
design = "design.json"
patience = 4

# The last ECO round is finished in the flow's eco variant, whose final database and GDS carry
# the flow's usual names.
[vars]
base_results = "build/flow/results/asap7/llucmajor_fec/base"
eco_results = "build/flow/results/asap7/llucmajor_fec/eco"

# The ECO changes no logic, so the final netlist is compared with the base's synthesized one.
[files]
synth = "$base_results/1_2_yosys.v"
odb = "$eco_results/6_final.odb"
gds = "$eco_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llucmajor_fec_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llucmajor_fec_shift.sdc"]

# Logic, ports, pins, outline and clock tree are held to the signed-off base's final database.
# Above M7 the layers carry only the power grid, so their shapes are held too.
[frozen]
start = "$base_results/6_final.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]

# The workload runs the core clock at the ECO's period, as the power check asks.
[power]
workload = "test=workload +period_ns=0.909"

[[goal]]
figure = "period_ns"
max = 0.9091

# At most 5% of the base's instances are added or moved over all rounds. The bound is written by
# flow/eco_limit.py (make eco-limit) from the placed cells of the base's last sign-off report, and
# the ECO's sign-off target fails while it is stale.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 4426  # 5% of the base's 88534 placed cells in its last sign-off report

[[macro]]
name = "fakeram7_128x64"
lef = "build/flow/lef/fakeram7_128x64.lef"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "build/flow/lef/fakeram_256x64.lef"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
lef = "build/flow/lef/fakeram7_2048x39.lef"
model = ["sim/fakeram7_2048x39.sv"]

# port budgets that the specification's limits leave to the implementation
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 9]
output_pct = [0, 9]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplanning and the eight chains are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_cdc.read_gray", "u_ingress_cdc.write_gray", "u_reply_cdc.read_gray", "u_reply_cdc.write_gray", "u_reset_control.core_hold", "u_reset_control.restart_round", "u_reset_control.restart_ack", "g_queue*.u_stream_queue.space"]
reason = "Gray-coded FIFO pointers, the hold, round and echo of the crossing restart handshake, and the stream space levels, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ingress_rst_n"]
to = ["u_reset_control.u_ingress_reset.stage1", "u_reset_control.u_ingress_reset_in_core.stage1"]
reason = "the ingress reset is synchronized in each clock domain that acts on it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_reset.stage1"]
reason = "the core reset request is synchronized in the core domain and reaches the ingress side only through the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_cdc.entries"]
to = ["u_ingress_cdc.word_first", "u_ingress_cdc.word_data", "u_ingress_cdc.loaded_keep", "u_ingress_cdc.word_last", "u_ingress_cdc.word_dest"]
reason = "ingress FIFO words, read in the core domain only at slots that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_reply_cdc.entries"]
to = ["u_reply_cdc.m_axis_reply_tdata", "u_reply_cdc.m_axis_reply_tlast"]
reason = "reply FIFO words, read in the ingress domain only at slots that the synchronized write pointer shows written"
