include = ["signoff/sess_top.limits.toml", "signoff/sess_top.bumps.toml"]
design = "designs/sess_top.json"

[files]
synth = "build/sess_top/synth/netlist.v"
def = "build/sess_top/final.def"
gds = "build/sess_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sess_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sess_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "sess_part"
lef = "build/sess_part/views/sess_part.lef"
gds = "build/sess_part/final.gds"
lib = { slow = "build/sess_part/views/sess_part_ss.lib", typical = "build/sess_part/views/sess_part_tt.lib", fast = "build/sess_part/views/sess_part_ff.lib" }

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
