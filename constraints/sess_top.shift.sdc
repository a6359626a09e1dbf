# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# slow-path clock at the shift rate
create_clock -name slow_clk -period 10000 [get_ports slow_clk]
set_clock_uncertainty -setup 28 [get_clocks slow_clk]
set_clock_uncertainty -hold 8 [get_clocks slow_clk]

# scan shift holds scan_en and test_mode high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so its delays are derated twice as far as the cells, and its setup
# and hold times grow by 10% in both directions.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# request and response ports, north edge
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 425 [get_ports {req_valid req_data*}]
set_input_delay {*}$core_outside -min 20 [get_ports {req_valid req_data*}]
set_output_delay {*}$core_outside -max 380 [get_ports {req_ready rsp_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {req_ready rsp_*}]

# update ports, south edge
set slow_outside [at_mean_arrival slow_clk]
set_input_delay {*}$slow_outside -max 940 [get_ports {upd_valid upd_data*}]
set_input_delay {*}$slow_outside -min 20 [get_ports {upd_valid upd_data*}]
set_output_delay {*}$slow_outside -max 940 [get_ports {upd_ready upd_rsp_*}]
set_output_delay {*}$slow_outside -min 0 [get_ports {upd_ready upd_rsp_*}]

# scan chains, bit 17 on the slow-path clock and the rest on the core clock
set core_scan_in [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} { format {scan_in[%d]} $bit }]
set core_scan_out [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16} { format {scan_out[%d]} $bit }]
set_input_delay {*}$core_outside -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$slow_outside -max 4000 [get_ports {scan_in[17]}]
set_input_delay {*}$slow_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$slow_outside -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$slow_outside -min 0 [get_ports {scan_out[17]}]

# test_mode routes the reset pins past their synchronizers to the registers, which in shift are reset
# from the tester asynchronously, so the pins keep the functional bound of one core period and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n slow_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n slow_rst_n}]

# The update path crosses between the clocks through Gray-coded queues and two-flop synchronizers, so
# each crossing is bounded to one core period and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks slow_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks slow_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks slow_clk]
set_false_path -hold -from [get_clocks slow_clk] -to [get_clocks core_clk]
