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

set flop_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
set flop_pins [lmap pin $flop_pins { if {[get_property [get_property $pin instance] is_macro]} continue; set pin }]
set mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins { mid_arrival $pin }]] / [llength $flop_pins]}]
set target [expr {$mean - $memory_clock_lead}]
puts [format "register tree: %d clock pins, mean arrival %.1f ps" [llength $flop_pins] $mean]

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
# pins of every way. A start buffer beside the source net takes the long wire to the driver, so the
# tree itself sees one small pin and keeps its own arrivals.
set tap_master [[ord::get_db] findMaster $memory_tap_buffer]
set driver_master [[ord::get_db] findMaster $memory_row_buffer]
set start_master [[ord::get_db] findMaster $memory_start_buffer]
set rows {}
dict for {pair pins} $pairs {
  set xs [lmap pin $pins { expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2} }]
  set ys [lmap pin $pins { expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2} }]
  set buffer [odb::dbInst_create $block $tap_master clock_tap_$pair]
  $buffer setLocation [expr {round(([lindex $xs 0] + [lindex $xs 1]) / 2)}] [expr {round([lindex $ys 0] - $dbu)}]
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
set starts {}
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
  set start [odb::dbInst_create $block $start_master clock_tap_start_$row]
  set net [odb::dbNet_create $block clock_tap_start_net_$row]
  $net setSigType CLOCK
  [$start findITerm Y] connect $net
  [$driver findITerm A] connect $net
  dict set drivers $row $driver
  dict set starts $row $start
}

# The branch delay is first guessed and then taken as measured, less the wire from start buffer to
# driver, which follows the source picked. The registers' mean is measured anew in every pass.
set branch_base {}
set kept {}
foreach pass {1 2 3 4} {
  dict for {row driver} $drivers {
    lassign [$driver getLocation] driver_x driver_y
    set base [expr {[dict exists $branch_base $row] ? [dict get $branch_base $row] : 100.0}]
    set best ""
    foreach tap $taps {
      lassign $tap net x y arrival
      set length [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      set wire [expr {$wire_resistance * $length * ($wire_capacitance * $length / 2 + 1.0)}]
      set cost [expr {abs($arrival + $wire + $base - $target)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $x $y $wire]
      }
    }
    lassign $best cost source x y wire
    set start [dict get $starts $row]
    set input [$start findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $source
    $start setLocation $x $y
    $start setPlacementStatus PLACED
    dict set wires $row $wire
  }
  detailed_placement
  estimate_parasitics -placement
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $flop_pins { mid_arrival $pin }]] / [llength $flop_pins]}]
  set target [expr {$mean - $memory_clock_lead}]
  dict for {row driver} $drivers {
    set start [dict get $starts $row]
    set input [mid_arrival [get_pins [$start getName]/A]]
    set arrivals {}
    foreach buffer [dict get $rows $row] {
      foreach pin [get_pins -of_objects [get_nets [[[$buffer findITerm Y] getNet] getName]] -filter "direction == input"] {
        lappend arrivals [mid_arrival $pin]
      }
    }
    set row_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set branch_base $row [expr {$row_mean - $input - [dict get $wires $row]}]
    set error [expr {abs($row_mean - $target)}]
    if {![dict exists $kept $row] || $error < [lindex [dict get $kept $row] 0]} {
      dict set kept $row [list $error [[$start findITerm A] getNet] [$start getLocation]]
    }
    puts [format "pass %d row %s: start on %s, registers at %.1f ps, SRAM clock %.1f to %.1f ps, mean %.1f ps ahead" \
      $pass $row [[[$start findITerm A] getNet] getName] $mean [tcl::mathfunc::min {*}$arrivals] \
      [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $row_mean}]]
  }
}

# best source of each row
dict for {row start} $starts {
  lassign [dict get $kept $row] error source location
  set input [$start findITerm A]
  $input disconnect
  $input connect $source
  $start setLocation {*}$location
}
detailed_placement
estimate_parasitics -placement
set tap_buffers [concat [dict values $drivers] [dict values $starts] {*}[dict values $rows]]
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
