# release 1.2: the top's ECO, laid out again in the 1.0 frame with the ECO partition's views
include = ["signoff/sess_top.limits.toml", "signoff/sess_top.bumps.toml"]
design = "designs/sess_top_eco.json"

[files]
synth = "build/sess_top_eco/synth/netlist.v"
def = "build/sess_top_eco/final.def"
gds = "build/sess_top_eco/final.gds"

# The ECO keeps the 1.0 frame: outline, pins and their order. Its standard cells are placed anew, with the
# registers starting from their 1.0 places, so placement and logic are free here.
[frozen]
start = "build/sess_top/final.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/sess_top.func.sdc", "constraints/sess_top_eco.resets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sess_top.shift.sdc", "constraints/sess_top_eco.resets.sdc"]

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
to = ["u_update.u1_data", "u_update.u1_valid"]
reason = "update FIFO words and their taken bits, read only where the synchronized write pointer shows them written"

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

# Assertion of the core reset. Each entry names the registers that its reason covers, and a queue pointer
# or entry clock gate that the reset reached would be left unlisted.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["gen_column[*].u_bank.lk_valid_north", "gen_column[*].u_bank.lk_valid_south",
  "gen_column[*].u_bank.part_reset_n", "gen_column[*].u_bank.part_status_north",
  "gen_column[*].u_bank.part_status_south", "gen_column[*].u_bank.result_valid_north",
  "gen_column[*].u_bank.result_valid_south", "u_merge.credit_available", "u_merge.gen_result[*].credits",
  "u_merge.gen_result[*].u_queue.count", "u_merge.gen_result[*].u_queue.read_index",
  "u_merge.gen_result[*].u_queue.write_index", "u_merge.local_space", "u_merge.merge_field",
  "u_merge.merge_type", "u_merge.merge_valid", "u_merge.order_space", "u_merge.rsp_valid",
  "u_merge.u_local.count", "u_merge.u_local.read_index", "u_merge.u_local.write_index",
  "u_merge.u_order.count", "u_merge.u_order.read_index", "u_merge.u_order.write_index",
  "u_request.current_loaded", "u_request.current_slot", "u_request.gen_slot[*].slot_value",
  "u_request.gen_slot[*].u_gate.u_icg.ENA", "u_request.interlock_held", "u_request.next_loaded",
  "u_request.pending_loads", "u_request.rekey_running", "u_request.rekey_started", "u_request.req_ready_q",
  "u_request.s0_valid", "u_request.s1_valid", "u_request.shard_loaded", "u_request.shard_seed",
  "u_request.u_shard_gate.u_icg.ENA", "u_request.u_skid.count", "u_request.u_skid.read_index",
  "u_request.u_skid.write_index", "u_update.buffer_valid", "u_update.busy", "u_update.core_ready",
  "u_update.epoch", "u_update.last_grant", "u_update.local_valid", "u_update.table_nonempty",
  "u_update.u1_valid", "u_update.up_valid", "u_update.ur_ready"]
modes = ["func"]
reason = "assertion of the core reset into registers that it clears and the clock gates of such registers: the synchronizer's last stage clears at once, and these registers, reset synchronously, are cleared on the next edges while the synchronized reset is held for at least two core edges; release comes from the synchronized edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_update.core_request"]
modes = ["func"]
reason = "assertion of the core reset, taken as data on the core clock's edge: the update path's hold, which drives the update queue's pop and the response queue's push, takes the reset only from this flop, whose value the next edge reads, so no queue pointer or entry gate sees the reset change"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_slow.u_core_reset_sync.stage[0]"]
modes = ["func"]
reason = "assertion of the synchronized core reset into the first stage of the slow side's synchronizer of it"

# Assertion of the slow reset, which has no register of the queues to clear.
[[crossing]]
scheme = "other"
from = ["slow_rst_n"]
to = ["u_slow.upd_rsp_valid", "u_slow.upd_ready_q", "u_slow.pending", "u_slow.slow_hold", "u_slow.releasing"]
modes = ["func"]
reason = "assertion of the slow reset into the slow side's port and handshake registers: it clears upd_rsp_valid, and the upd_ready flop, pending, slow_hold and releasing take it as data on the slow clock's edge, single flops whose value the next edge reads; no queue pointer or entry clock gate takes it"

[[crossing]]
scheme = "other"
from = ["slow_rst_n"]
to = ["u_update_fifo.gen_entry[*].entry_data[136]"]
modes = ["func"]
reason = "assertion of the slow reset into the taken bit of the update queue entry written at that edge, at every edge at which the port's flop is open; the core side reads the bit only after the write pointer has crossed, and drops an entry whose bit is low"

# goals since release 1.1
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
