source flow/setup.tcl
read_def $out/final.def

# The Liberty view of one corner is written in a session of its own, from constraints without driving
# cells, because a driver on the clock port would count into every arc and several corners loaded at
# once give every view the slow clock to output.
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef
file mkdir $out/views
write_timing_model -library_name ${level}_$corner $out/views/${level}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
}
