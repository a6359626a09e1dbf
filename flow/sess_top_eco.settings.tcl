# release 1.1: the top's ECO keeps every setting of 1.0 and takes the ECO partition's views
source flow/sess_top.settings.tcl
set design sess_top
set extra_lefs {build/sess_part_eco/views/sess_part_eco.lef}
set extra_libs [list build/sess_part_eco/views/sess_part_eco_$corner.lib]

# the 1.0 routed layout, which stays but for repairs
set start_odb build/sess_top/final.odb
