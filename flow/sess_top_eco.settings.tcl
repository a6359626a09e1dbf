# the top's ECO keeps every setting of 1.0 and takes the ECO partition's views
source flow/sess_top.settings.tcl
set design sess_top
set extra_lefs {build/sess_part_eco/views/sess_part_eco.lef}
set extra_libs [list build/sess_part_eco/views/sess_part_eco_$corner.lib]

# the 1.0 routed layout, whose outline, pins, partitions, taps and supply grid stay
set start_odb build/sess_top/final.odb
# registers and clock gates keep their 1.0 places as seeds of placement
set seed_masters {^(DFF|SDF|ICG)}
set seed_status FIRM
