source flow/handoff_setup.tcl

# The Liberty view of one corner is written in a session of its own, from constraints without driving
# cells, because a driver on the clock port would count into every arc and several corners loaded at
# once give every view the slow clock to output.
read_sdc $work/$level.liberty.$corner.sdc
set_propagated_clock [all_clocks]
read_spef build/$level/final.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
