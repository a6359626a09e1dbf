set corners {ss ff}
source flow/setup.tcl
read_db $out/detail_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

# memories off the tree
# The tree builder would give the SRAM clock pins a macro tree of their own, so they wait until the
# register tree stands and are then hung on it at an early tap.
set block [ord::get_db_block]
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {u_t([01])_w([0-3])\.u_(high|low)\.} [$inst getName] -> table way half]} {
    error "memory [$inst getName] is not one of the way macros"
  }
  set pin [$inst findITerm clk]
  set clock_net [$pin getNet]
  $pin disconnect
  dict lappend pairs t${table}_w$way $pin
}

# register tree
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
estimate_parasitics -placement

# rising arrival at the slow corner, midway between early and late
proc mid_arrival {pin} {
  with_output_to_variable text { report_arrival -scene ss -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc flop_mean {clock_pins} {
  set sum 0.0
  foreach pin $clock_pins {
    set sum [expr {$sum + [mid_arrival $pin]}]
  }
  expr {$sum / [llength $clock_pins]}
}

set flop_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set flop_pins [lmap pin $flop_pins { if {[get_property [get_property $pin instance] is_macro]} continue; set pin }]
puts "register clock pins [llength $flop_pins]"
set target [expr {[flop_mean $flop_pins] - $memory_clock_lead}]
puts [format "register tree: mean arrival %.1f ps, memory target %.1f ps" [expr {$target + $memory_clock_lead}] $target]

# candidate taps
lassign $clock_wire_rc wire_resistance wire_capacitance
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set output [$inst findITerm Y]
  lassign [$inst getLocation] x y
  lappend taps [list [$output getNet] $x $y [mid_arrival [get_pins [$inst getName]/Y]]]
}

# memory clock branches
# Each row of macros gets a driver among its channels, which feeds one buffer between the two clock
# pins of every way. The driver's source net is picked by its arrival and the input wire, and later
# passes correct the delay of driver and buffers by the arrival that the SRAM pins show.
set tap_master [[ord::get_db] findMaster $memory_tap_buffer]
set driver_master [[ord::get_db] findMaster $memory_row_buffer]
set rows {}
dict for {pair pins} $pairs {
  set xs [lmap pin $pins { expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2} }]
  set ys [lmap pin $pins { expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2} }]
  set tap_x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
  set tap_y [expr {[lindex $ys 0] - $dbu}]
  set buffer [odb::dbInst_create $block $tap_master clock_tap_$pair]
  $buffer setLocation [expr {round($tap_x)}] [expr {round($tap_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tap_net_$pair]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  dict lappend rows [string range $pair 0 1] $buffer
}
set drivers {}
dict for {row buffers} $rows {
  set locations [lsort -integer -index 0 [lmap buffer $buffers { $buffer getLocation }]]
  lassign [lindex $locations [expr {[llength $locations] / 2}]] x y
  set driver [odb::dbInst_create $block $driver_master clock_tap_$row]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_tap_net_$row]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  foreach buffer $buffers {
    [$buffer findITerm A] connect $net
  }
  dict set drivers $row $driver
}
global_connect
detailed_placement

# The first pass guesses the wire and branch delays, and later passes scale them by those measured.
set branch_delay {}
set wire_scale {}
set kept {}
foreach pass {1 2 3 4} {
  dict for {row driver} $drivers {
    lassign [$driver getLocation] driver_x driver_y
    set delay [expr {[dict exists $branch_delay $row] ? [dict get $branch_delay $row] : 60.0}]
    set scale [expr {[dict exists $wire_scale $row] ? [dict get $wire_scale $row] : 1.0}]
    set best ""
    foreach tap $taps {
      lassign $tap net x y arrival
      set length [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      set wire [expr {$scale * $wire_resistance * $length * ($wire_capacitance * $length / 2 + 1.0)}]
      set cost [expr {abs($arrival + $wire + $delay - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $arrival [expr {$wire / $scale}]]
      }
    }
    lassign $best cost source source_arrival wire
    dict set sources $row [list $source_arrival $wire]
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $source
  }
  estimate_parasitics -placement
  dict for {row driver} $drivers {
    set input [mid_arrival [get_pins [$driver getName]/A]]
    lassign [dict get $sources $row] source_arrival wire
    dict set wire_scale $row [expr {max(1.0, ($input - $source_arrival) / max($wire, 1.0))}]
    set arrivals {}
    foreach buffer [dict get $rows $row] {
      foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] {
        lappend arrivals [mid_arrival $pin]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set branch_delay $row [expr {$mean - $input}]
    set error [expr {abs($mean - $target)}]
    if {![dict exists $kept $row] || $error < [lindex [dict get $kept $row] 0]} {
      dict set kept $row [list $error [[$driver findITerm A] getNet]]
    }
    puts [format "pass %d row %s: driver on %s, SRAM clock %.1f to %.1f ps, mean %.1f ps ahead of the registers" $pass $row \
      [[[$driver findITerm A] getNet] getName] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {$target + $memory_clock_lead - $mean}]]
  }
}

# best source of each row
dict for {row driver} $drivers {
  set input [$driver findITerm A]
  $input disconnect
  $input connect [lindex [dict get $kept $row] 1]
}
estimate_parasitics -placement
set tap_buffers [concat [dict values $drivers] {*}[dict values $rows]]
foreach buffer $tap_buffers {
  set_dont_touch [get_cells [$buffer getName]]
}
set_dont_use $clock_buffers

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# hold in shift mode, where the scan inputs may change right after the edge
read_sdc $sdc_shift
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
read_sdc $sdc_func
detailed_placement
global_connect
check_placement

# reports
estimate_parasitics -placement
set report $out/cts.timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -scenes ff -to [get_pins -filter "direction == input" *u_macro/*] -group_path_count 5 -format end -digits 1 >> $report

write_db $out/cts.odb
write_def $out/cts.def
