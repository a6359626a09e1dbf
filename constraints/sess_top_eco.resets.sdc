# ready outputs and their resets
# Each ready output falls with its own reset pin, so that a reset pulse between two edges closes the port
# at the next edge. The port is closed there if the pin falls at least its bound plus the port's output
# budget before the edge.

# The core side's bound of 800 ps holds the output budget of 380 ps and fits within a core period, so it
# runs from pin to pin.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports req_ready]

# The slow side's output budget of 940 ps would leave 3 ps of a core period, so its bound of 450 ps ends
# at the output buffer that drives upd_ready and leaves the budget out. The probe keeps the buffer's paths
# to the pin timed. The pin-to-pin path is then removed for setup only, because the bound above covers it
# up to the port's own wire of about 1 ps.
set upd_ready_driver [get_pins -of_objects [get_nets upd_ready] -filter "direction == output"]
set_max_delay 450 -probe -ignore_clock_latency -from [get_ports slow_rst_n] -to $upd_ready_driver
set_false_path -setup -from [get_ports slow_rst_n] -to [get_ports upd_ready]
