# options and checks of laypnr that OpenROAD lacks; the layout scripts run without them elsewhere

# The tree builder spends skew on timing unless a limit bounds it.
if {[info exists clock_max_skew]} {
  lappend clock_tree_options -max_skew $clock_max_skew
}

# Hold repair pads every end near the margin, over a thousand buffers in this partition, unless told
# to mend only the ends that miss it.
lappend hold_repair_options -hold_missed_only

proc check_routing {drc_report} {
  detailed_route -check_only -output_drc $drc_report
  check_wiring
}

# Setup repair in shift mode, where every functional path has ten times its period, would otherwise size
# cells down for area across the whole die, so it changes only the cells of the paths that fail.
lappend shift_setup_options -few_cells

# Repair of a routed layout on extracted wires: laypnr's repair_routed_timing extracts, repairs hold
# (and setup where it fails), routes what changed, extracts again and takes back a round that made
# things worse.
proc repair_routed_layout {rules hold_margin bottom_layer top_layer} {
  global hold_repair_options
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -hold_args $hold_repair_options \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
