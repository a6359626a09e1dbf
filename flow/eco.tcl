# ECO on the routed layout: hold repaired on extracted wires
set corners {ss ff}
source flow/setup.tcl
read_db $out/routed.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# The hold repair at global route works on estimated wires. After detailed routing the sign-off's slack
# check read the top's path from u_update.up_entry[82] to u_part5's input 13.6 ps short of hold at FF,
# where the flow's own extraction read 4.1 ps short. So hold is mended once more on the routed layout,
# in both modes, with a margin for the difference between the two extractions, and the changed nets are
# routed again and the layout extracted anew. The repair comes from the layout tool's hooks.
if {[info procs repair_routed_layout] eq ""} {
  error "the layout tool gives no repair of a routed layout"
}
set rules $platform/rcx_patterns.rules
foreach sdc [list $sdc_func $sdc_shift] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  repair_routed_layout $rules $eco_hold_margin $min_routing_layer $max_routing_layer
}
read_sdc $sdc_func
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rules
set report $out/eco.timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 20 -format end -digits 1 >> $report

write_db $out/detail_route.odb
