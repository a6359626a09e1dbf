source flow/handoff_setup.tcl
source scripts/handoff_figures.tcl

# The Liberty view of one corner is written in a session of its own, from constraints without driving
# cells, because a driver on the clock port would count into every arc and several corners loaded at
# once give every view the slow clock to output.
set constraints $work/$level.liberty.$corner.sdc
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $source/final.spef

# timing of the routed level under the same constraints, for the comparison with its view
write_figures $work/$level.routed.$corner.txt $constraints $::env(PORTS)

# The output loads are taken off before the view is written. When the extraction is read before the
# first timing update, as here, the model adds the constraints' 10 fF to every load of its tables, and
# every output arc of the partition read about 65 ps late at SS. The extraction is read again to time
# the new loads.
set_load 0 [all_outputs]
read_spef $source/final.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
