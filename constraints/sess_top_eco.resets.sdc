# ready outputs and their resets
# Each ready output falls with its own reset pin, so that a reset pulse between two edges closes the port
# at the next edge. Each bound is the latest time before that edge at which the pin may fall and still
# close the port there, the port's output budget included: 800 ps on the core side, 1,400 ps on the slow
# side.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports req_ready]
set_max_delay 1400 -ignore_clock_latency -from [get_ports slow_rst_n] -to [get_ports upd_ready]
