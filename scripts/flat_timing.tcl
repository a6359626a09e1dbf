proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set check [setting CHECK timing]
set mode [setting MODE func]
set corner [setting CORNER ss]
set kit $::env(KIT)
set part_netlist [setting PART_NETLIST build/sess_part/final.v]
set part_spef [setting PART_SPEF build/sess_part/final.spef]
set top_netlist [setting TOP_NETLIST build/sess_top/final.v]
set top_spef [setting TOP_SPEF build/sess_top/final.spef]
set top_unannotated [setting TOP_UNANNOTATED 0]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set slack_limit [setting SLACK_LIMIT 0]
set insertion_budget [setting INSERTION_BUDGET 590]
set skew_budget [setting SKEW_BUDGET 100]
set out [setting OUT build/flat/$check/$mode/$corner]
file mkdir $out
set started [clock milliseconds]
set failures {}

proc fail {text} {
  puts "FAIL $text"
  puts "flat $::check $::mode $::corner: FAIL"
  exit 1
}

proc read_list {path} {
  set channel [open $path]
  set words [split [string trim [read $channel]] \n]
  close $channel
  return $words
}

proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# inputs
if {$check ni {timing clock}} { fail "check $check is neither timing nor clock" }
if {$mode ni {func shift}} { fail "mode $mode is neither func nor shift" }
if {$check eq "clock" && ($mode ne "func" || $corner ne "ss")} { fail "the clock check runs in func mode at ss only" }
set inputs [list $kit/lib_$corner.list $part_netlist $part_spef $top_netlist constraints/sess_top.$mode.sdc]
if {$top_unannotated} {
  puts "WARNING the top's wires are not annotated: its nets carry pin loads only, and every clock is ideal"
} else {
  lappend inputs $top_spef
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} { fail "$path is missing or empty" }
}

# cells
source scripts/open_gate_liberty.tcl
if {[read_liberty_open_gates [read_list $kit/lib_$corner.list] $out/liberty] == 0} {
  fail "no clock gate arc of the kit was opened for scan"
}

# netlists without fillers, taps and decaps
# Those cells have no connections and no timing view, and as black boxes they take more than half of the memory.
foreach {name path} [list part $part_netlist top $top_netlist] {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set dropped [regsub -all -line {^\s*(FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n} $text {} text]
  set channel [open $out/$name.v w]
  puts -nonewline $channel $text
  close $channel
  unset text
  puts "$path: $dropped physical cells left out"
  read_verilog $out/$name.v
  file delete $out/$name.v
}
if {[catch {link_design -no_black_boxes sess_top} message] || $message == 0} {
  fail "sess_top does not link: $message"
}
set partitions [lsort -dictionary [lmap inst [get_cells -filter "ref_name == sess_part" *] { get_full_name $inst }]]
if {[llength $partitions] != 8} { fail "[llength $partitions] instances of sess_part instead of 8" }
puts "linked [llength [get_cells -hierarchical *]] instances, partitions $partitions ([elapsed])"

# parasitics
if {!$top_unannotated} {
  if {![read_spef $top_spef]} { fail "$top_spef was not read" }
}
foreach inst $partitions {
  if {![read_spef -path $inst $part_spef]} { fail "$part_spef was not read for $inst" }
}

# Drivers inside a partition must all be annotated. At the top, nets without wires (pins that abut) may be
# unannotated, so a few are tolerated there.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set channel [open $out/annotation.rpt]
set lines [split [read $channel] \n]
close $channel

# Each driver is listed with its unannotated loads below it, if only some of them lack parasitics. A
# driver counts for the boundary where one of those loads is on the other level.
proc level_of {pin} {
  set head [lindex [split $pin /] 0]
  expr {$head in $::partitions ? "part" : "top"}
}
# An output that drives nothing (a full adder's unused carry, say) has no wire to annotate and no path.
proc loaded {pin} {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}
set unannotated {part 0 boundary 0 top 0}
set unloaded 0
set driver ""
foreach line [concat $lines {{}}] {
  if {[regexp {^ (\S+)$} $line -> pin] || [regexp {^Found \d+ (partially )?unannotated drivers} $line] || $line eq ""} {
    if {$driver ne ""} {
      dict incr unannotated $driver
    }
    set driver ""
    if {[info exists pin]} {
      if {[loaded $pin]} {
        set driver [level_of $pin]
      } else {
        incr unloaded
      }
    }
    unset -nocomplain pin
  } elseif {[regexp {^  (\S+)$} $line -> load] && $driver ne ""} {
    if {[level_of $load] ne $driver} { set driver boundary }
  } else {
    fail "unexpected line in the annotation report: $line"
  }
}
puts [format "unannotated drivers: %d inside the partitions, %d across the boundary, %d at the top, %d without loads left out (%s)" \
  [dict get $unannotated part] [dict get $unannotated boundary] [dict get $unannotated top] $unloaded [elapsed]]
if {[dict get $unannotated part] > 0} {
  lappend failures "[dict get $unannotated part] drivers inside the partitions have no parasitics"
}
set outside [expr {[dict get $unannotated boundary] + [dict get $unannotated top]}]
if {!$top_unannotated && $outside > $unannotated_limit} {
  lappend failures "$outside drivers at the top or across the boundary have no parasitics, over $unannotated_limit"
}

# constraints
# The SDC takes its port budgets from the mean register arrival, which needs the tree. Before the top's
# tree is built its clock net drives every sink straight from the port, so the clocks are left ideal.
if {!$top_unannotated} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc constraints/sess_top.$mode.sdc} message]} {
  fail "constraints/sess_top.$mode.sdc: $message"
}
# constraints of both modes that a release adds to the level's own
if {[info exists ::env(EXTRA_SDC)]} {
  foreach extra $::env(EXTRA_SDC) {
    if {[catch {read_sdc $extra} message]} {
      fail "$extra: $message"
    }
  }
}
if {!$top_unannotated} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# clock sinks of the whole block
# The memories' clock pins are added by name, because not every timer counts macros among the registers.
if {$check eq "clock"} {
  set clock core_clk
  if {$top_unannotated} {
    fail "$clock is ideal until the top's tree is built, so its insertion delay and skew can't be measured"
  }
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  set memories 0
  foreach memory [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {
    set pin [get_pins -quiet [get_full_name $memory]/clk]
    if {![llength $pin]} { fail "[get_full_name $memory] has no pin clk" }
    dict set sinks [get_full_name $pin] $pin
    incr memories
  }
  if {[dict size $sinks] == 0} { fail "$clock reaches no flop or memory" }

  # latest rising arrival at each sink, grouped by level
  set levels [concat $partitions top]
  foreach level $levels {
    dict set count $level 0
  }
  set earliest {}
  set latest {}
  set missing 0
  foreach {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      if {[incr missing] <= 5} { puts "$name has no arrival of $clock" }
      continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $partitions} { set level top }
    dict incr count $level
    foreach group [list $level block] {
      if {![dict exists $earliest $group] || $arrival < [lindex [dict get $earliest $group] 0]} {
        dict set earliest $group [list $arrival $name]
      }
      if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 0]} {
        dict set latest $group [list $arrival $name]
      }
    }
  }
  if {$missing} { lappend failures "$missing sinks have no arrival of $clock" }

  # The entry of each partition is the arrival at its clock port, so the inner delay compares with the
  # partition's own figure, which counts from that port.
  puts [format "%-8s %6s %9s %9s %9s %9s" level sinks entry earliest latest skew]
  foreach level $levels {
    if {![dict get $count $level]} {
      lappend failures "$clock reaches no sink in $level"
      continue
    }
    set entry ""
    if {$level ne "top"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $level/$clock] -filter "direction == input"]
      if {![llength $loads]} { fail "$level has no load on its $clock port" }
      set entry [format %.1f [tcl::mathfunc::max {*}[lmap load $loads { get_property $load arrival_max_rise }]]]
    }
    set low [lindex [dict get $earliest $level] 0]
    set high [lindex [dict get $latest $level] 0]
    puts [format "%-8s %6d %9s %9.1f %9.1f %9.1f" $level [dict get $count $level] $entry $low $high [expr {$high - $low}]]
  }
  lassign [dict get $latest block] insertion latest_pin
  lassign [dict get $earliest block] first earliest_pin
  set skew [expr {$insertion - $first}]
  set summary [format "%d sinks (%d memory pins), insertion delay %.1f ps at %s, skew %.1f ps from %s" \
    [dict size $sinks] $memories $insertion $latest_pin $skew $earliest_pin]
  puts "$clock: $summary"
  if {$insertion > $insertion_budget} {
    lappend failures [format "insertion delay %.1f ps over %s ps" $insertion $insertion_budget]
  }
  if {$skew > $skew_budget} {
    lappend failures [format "skew %.1f ps over %s ps" $skew $skew_budget]
  }
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "[elapsed]"
  if {[llength $failures]} {
    puts "flat clock $clock: FAIL, $summary"
    exit 1
  }
  puts "flat clock $clock: PASS, $summary"
  exit 0
}

# every register clocked and every endpoint constrained
with_output_to_variable text { check_setup -verbose -no_clock -unconstrained_endpoints }
set unchecked [lsearch -all -inline -regexp [split $text \n] {^  \S}]
if {[llength $unchecked]} {
  set channel [open $out/unchecked.rpt w]
  puts $channel $text
  close $channel
  fail "[llength $unchecked] register clock pins or endpoints are unclocked or unconstrained ($out/unchecked.rpt)"
}
puts "every register is clocked and every endpoint constrained ([elapsed])"

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "timed in %s" [elapsed]]
foreach figure [list $setup $hold] {
  if {![string is double -strict $figure] || abs($figure) > 1e6} { fail "no slack was found (setup $setup, hold $hold)" }
}

# paths
set boundary [get_pins -of_objects [get_cells $partitions]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $out/setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {cap slew} -digits 1 >> $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format end -digits 1 > $out/hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {cap slew} -digits 1 >> $out/hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 10 -format end -digits 1 > $out/boundary_setup.rpt
report_checks -path_delay max -through $boundary -fields {cap slew} -digits 1 >> $out/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 10 -format end -digits 1 > $out/boundary_hold.rpt
report_checks -path_delay min -through $boundary -fields {cap slew} -digits 1 >> $out/boundary_hold.rpt

# worst slack across the partition boundary
# It is read from the reports above, because a second search through every partition pin takes minutes.
set boundary_slack {}
foreach side {setup hold} {
  set channel [open $out/boundary_$side.rpt]
  set text [read $channel]
  close $channel
  set slacks [regexp -all -inline -line {\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$} $text]
  if {![llength $slacks]} {
    lappend failures "no $side path crosses the partition boundary"
    dict set boundary_slack $side none
    continue
  }
  dict set boundary_slack $side [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}

set summary [format "setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), across the boundary setup %s ps, hold %s ps" \
  $setup $setup_tns $hold $hold_tns [dict get $boundary_slack setup] [dict get $boundary_slack hold]]
puts "flat timing $mode $corner: $summary"
puts "reports in $out, [elapsed]"
if {$setup < $slack_limit} { lappend failures [format "setup slack %.1f ps below %s ps" $setup $slack_limit] }
if {$hold < $slack_limit} { lappend failures [format "hold slack %.1f ps below %s ps" $hold $slack_limit] }
if {$top_unannotated} { lappend failures "the top's wires are not annotated, so this run does not count for sign-off" }
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "flat timing $mode $corner: FAIL, $summary"
  exit 1
}
puts "flat timing $mode $corner: PASS, $summary"
