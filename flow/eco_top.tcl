# ECO of the top on its routed layout: the start's database with the ECO partition's views, timed in both
# modes at SS and FF, and mended by sizing and buffers where a path or a limit fails
set corners {ss ff}
source flow/setup.tcl
read_db $start_odb
set ::clock_tree_built 1
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]
set rules $platform/rcx_patterns.rules
set report $out/eco_top.timing.rpt
file delete $report

# The extraction is read back from its SPEF, which annotates both corners alike.
proc extract {} {
  global rules out
  extract_parasitics -ext_model_file $rules
  write_spef $out/eco_top.spef
  read_spef $out/eco_top.spef
}

# worst slack of each mode over both corners, and the slew and load limits, with a line each
proc time_modes {when} {
  global sdc_func sdc_shift report
  set lines {}
  set failing 0
  foreach mode {func shift} sdc [list $sdc_func $sdc_shift] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
      lappend lines [format "%s %s worst slack %s %.1f" $when $mode $side $slack]
      if {$slack < 0} { incr failing }
    }
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    lappend lines "$when $mode slew and load violations $limits"
    incr failing $limits
  }
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  set channel [open $report a]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
  return $failing
}

extract
set failing [time_modes before]

# repair on the routed layout, the start's cells held in place
if {$failing} {
  if {[info procs repair_routed_layout] eq ""} {
    error "the layout tool gives no repair of a routed layout"
  }
  remove_fillers
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach sdc [list $sdc_func $sdc_shift] {
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    repair_routed_layout $rules $eco_hold_margin $min_routing_layer $max_routing_layer
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  extract
  set failing [time_modes after]
} else {
  puts "nothing to repair"
}

set channel [open $report a]
puts $channel "failing after the ECO: $failing"
close $channel
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $report

write_db $out/detail_route.odb
