# sess_top: the session cache's top level, from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

[timing]
max_delay_ns = 0.943               # crossings and asynchronous inputs: one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "slow_clk"
modes = ["func"]
period_ns = 1.876
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "req_*"                     # north edge
modes = ["func"]
input_ns = [0.02, 0.425]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp_*"                     # north edge
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "upd_*"                     # south edge, slow-path clock
modes = ["func"]
input_ns = [0.02, 0.940]
output_ns = [0.0, 0.940]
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

[limits]
ir_drop_pct = 2.0                  # the top's share of 3%; a partition has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_req_per_kcycle"    # requests accepted per 1,000 cycles offered, workload run
min = 1000

[[goal]]
figure = "bench_rekey_cycles"      # full rekey at 90% fill and one request per cycle
max = 30000

[[goal]]
figure = "bench_max_lookup_latency"
max = 11

[[goal]]
figure = "bench_max_rekey_lookup_latency"
max = 12

[[goal]]
figure = "die_area_um2"            # the outline fixed at RTL freeze: two rows of four partitions
min = 300500
max = 301800
