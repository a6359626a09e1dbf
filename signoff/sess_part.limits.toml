# sess_part: one of the eight hardened partitions, from the specification
kind = "block"
kit = "asap7"
cells = 50000                      # twice the partition's estimate of 25,000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3%; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0      # each SRAM at one access per cycle

[[goal]]
figure = "die_area_um2"            # the outline fixed at RTL freeze, from 52% starting utilization
min = 30700
max = 30900
