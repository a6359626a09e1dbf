set corners {ss ff}
source flow/setup.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# routing resources
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file $out/global_route.congestion.rpt

# repair on routed wires
estimate_parasitics -global_routing
global_route -start_incremental

# slew and load, the scan enable tree included
# Both modes hold scan_en constant by case analysis, which hides its tree from the repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
read_sdc $sdc_func

repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# shift mode, where the scan inputs may change right after the edge and the reset pins bypass their
# synchronizers within one core period
read_sdc $sdc_shift
repair_timing -setup -setup_margin 0 {*}$shift_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
read_sdc $sdc_func
detailed_placement
global_route -end_incremental -congestion_report_file $out/global_route.congestion.rpt
global_connect
check_antennas -report_file $out/global_route.antenna.rpt

# reports
estimate_parasitics -global_routing
set report $out/global_route.timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators >> $report

write_db $out/global_route.odb
