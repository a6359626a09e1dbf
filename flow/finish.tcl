set corners {ss ff}
source flow/setup.tcl
read_db $out/detail_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# antennas
# The router mends antennas itself and the kit has no diode cell, so one left here stops the flow.
set antennas [check_antennas -report_file $out/final.antenna.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after routing"
}

# fill
filler_placement $fill_cells
global_connect
check_placement

# routing checks
if {[info commands check_routing] ne ""} {
  check_routing $out/final.drc.rpt
}

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# timing on extracted wires
# The extraction is read back from its SPEF, which annotates both corners alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set report $out/final.timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 >> $report
