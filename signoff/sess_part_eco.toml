# release 1.2: the partition's ECO, built from the patched sources in build/eco/tree and the 1.0 layout
include = "signoff/sess_part.limits.toml"
design = "designs/sess_part_eco.json"

[files]
synth = "build/sess_part_eco/synth/netlist.v"
def = "build/sess_part_eco/final.def"
gds = "build/sess_part_eco/final.gds"

# The ECO keeps the 1.0 frame: outline, pins and their order. Its standard cells are placed anew, with the
# registers starting from their 1.0 places, so placement and logic are free here.
[frozen]
start = "build/sess_part/final.def"
keep = ["pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/sess_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sess_part.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains after synthesis"

# port budgets against the column bank, derived in the specification (Floorplan and budgets)
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["lk_data[127]"]
reason = "seed bit 127 enters only hash bit 16, which the top uses to pick the partition and the partition never needs"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset arrives synchronized from the top, whose reset synchronizers take test_mode; the port keeps the partition's test interface the same as the top's"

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
