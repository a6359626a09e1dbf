# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# functional use holds scan_en and test_mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# column bank interface
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set bank_inputs [get_ports {core_rst_n lk_* up_valid up_delete up_tag* up_epoch* up_entry* ur_ready}]
set bank_outputs [get_ports {rs_* up_ready ur_valid ur_status* ur_tag* ur_epoch* st_*}]
set_input_delay {*}$outside -max 200 $bank_inputs
set_input_delay {*}$outside -min 20 $bank_inputs
set_output_delay {*}$outside -max 200 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# scan ports
set_input_delay {*}$outside -max 200 [get_ports scan_in*]
set_input_delay {*}$outside -min 20 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
