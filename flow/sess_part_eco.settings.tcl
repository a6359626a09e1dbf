# release 1.1: the partition's ECO keeps every setting of 1.0
source flow/sess_part.settings.tcl
set design sess_part

# the 1.0 routed layout, whose outline, pins, macros, taps and supply grid stay
set start_odb build/sess_part/final.odb
# registers and clock gates keep their 1.0 places as seeds of placement
set seed_masters {^(DFF|SDF|ICG)}
set seed_status FIRM
