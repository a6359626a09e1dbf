set corners {ss ff}
source flow/setup.tcl
read_db $out/global_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

detailed_route -output_drc $out/detail_route.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 64 -verbose 1

write_db $out/detail_route.odb
