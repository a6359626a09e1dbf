# release 1.1: the top's ECO, the 1.0 routed top with the ECO partition's views
include = ["signoff/sess_top.limits.toml", "signoff/sess_top.bumps.toml"]
design = "designs/sess_top_eco.json"

[files]
synth = "build/sess_top_eco/synth/netlist.v"
def = "build/sess_top_eco/final.def"
gds = "build/sess_top_eco/final.gds"

# The top's layout stays: only sizes and buffers of a repair may differ, with no start cell moved. The start
# is the 1.0 routed top (build/sess_top/final.odb) without its fill, since a start equal to the final
# layout, as it is where nothing needs repair, can't be judged.
[frozen]
start = "build/sess_top_eco/start.def"
keep = ["pins", "pin_order", "outline", "placement", "logic"]

[[mode]]
name = "func"
sdc = ["constraints/sess_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sess_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# the ECO partition, whose own whole run the levels check reads
[[macro]]
name = "sess_part"
lef = "build/sess_part_eco/views/sess_part_eco.lef"
gds = "build/sess_part_eco/final.gds"
lib = { slow = "build/sess_part_eco/views/sess_part_eco_ss.lib", typical = "build/sess_part_eco/views/sess_part_eco_tt.lib", fast = "build/sess_part_eco/views/sess_part_eco_ff.lib" }
report = "build/signoff/sess_part_eco/report.json"

# functional budgets of the ports that the specification times only in shift, and the reverse
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the top's scan flops and stitches chains 16 and 17 after synthesis"

# clock-domain crossings of the update path
[[crossing]]
scheme = "synchroniser"
from = ["u_update_fifo.read_gray", "u_update_fifo.write_gray", "u_response_fifo.read_gray", "u_response_fifo.write_gray"]
reason = "Gray-coded pointers of the update and response FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_update.core_request", "u_update.core_ready", "u_update.core_ack", "u_slow.slow_hold"]
reason = "levels of the update path's reset handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_update_fifo.gen_entry[*].entry_data"]
to = ["u_update.u1_data"]
reason = "update FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_response_fifo.gen_entry[*].entry_data"]
to = ["u_slow.upd_rsp_data"]
reason = "response FIFO words, read only where the synchronized write pointer shows them written"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["slow_rst_n"]
to = ["u_slow_reset.stage"]
modes = ["func"]
reason = "the slow domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[1]"]
modes = ["func"]
reason = "the synchronized core reset, which the slow side takes through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "assertion of the core reset: the synchronizer's last stage clears at once and the core registers, reset synchronously, enter reset on the next edges while the reset is held for the cycles that the interface gives; release comes from the synchronized edge"

# goals of release 1.1
# the single-flow floors of the specification (Slot arbiter), per 1,000 cycles
[[goal]]
figure = "bench_single_flow_idle_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_flow_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_flow_rekey_req_per_kcycle"
min = 500

[[goal]]
figure = "bench_single_flow_rekey_alone_req_per_kcycle"
min = 500

[[goal]]
figure = "bench_single_flow_rekey_passed_req_per_kcycle"
min = 1000

# isolated lookups against the latency limits, and the rekey of the workload's own case set
[[goal]]
figure = "bench_lookup_latency"
max = 11

[[goal]]
figure = "bench_rekey_lookup_latency"
max = 12

[[goal]]
figure = "bench_rekey_cycles"
max = 30000

# what the ECO changed against the 1.0 layout, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_moved"
