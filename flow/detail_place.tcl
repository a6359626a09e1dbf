source flow/setup.tcl
read_db $out/scan_stitch.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

# repair on placement wires
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
global_connect
check_placement

write_db $out/detail_place.odb
write_def $out/detail_place.def
write_verilog $out/detail_place.v
