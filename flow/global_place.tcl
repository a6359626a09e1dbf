source flow/setup.tcl
read_db $out/scan_swap.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use

global_placement -density $placement_density -timing_driven

write_db $out/global_place.odb
