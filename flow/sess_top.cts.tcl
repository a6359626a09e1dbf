set corners {ss ff}
source flow/setup.tcl
read_db $out/detail_place.odb
read_sdc $sdc_func
source $platform/setRC.tcl
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm core_clk] getNet]

proc new_buffer {name master x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# partition clock pins
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sess_part"} continue
  set pin [$inst findITerm core_clk]
  $pin disconnect
  set box [$pin getBBox]
  dict set partition_pins [$inst getName] [list $pin [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
if {[dict size $partition_pins] != 8} {
  error "[dict size $partition_pins] partition clock pins found"
}

# trees of the top's registers
# The stock tree balances the clock gates' branches against the free ones. It is built before the trunk
# exists, so it neither sees the partitions nor buffers the trunk again.
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$clock_tree_options
set_dont_use $clock_buffers

# trunk
# The pin drives one buffer down the centre channel to the spine. From the spine centre the trunk splits
# twice, to a point between each pair of columns and then to each column, whose driver feeds the
# partition above and the one below the spine.
set die [$block getDieArea]
set spine_y [expr {[tcl::mathfunc::min {*}[lmap {name place} $partition_pins { lindex $place 2 }]] / 2 + \
  [tcl::mathfunc::max {*}[lmap {name place} $partition_pins { lindex $place 2 }]] / 2}]
set clock_x [expr {[[[$block findBTerm core_clk] getBBox] xCenter] / double($dbu)}]
set top_y [expr {[$die yMax] / double($dbu) - $trunk_edge_space}]

# Repeaters split each leg into equal parts of at most the repeat distance, and a buffer ends it.
proc buffer_leg {name input x0 y0 x1 y1} {
  global trunk_buffer trunk_repeat_distance
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set parts [expr {int(ceil($length / $trunk_repeat_distance))}]
  set net $input
  for {set index 1} {$index <= $parts} {incr index} {
    set suffix [expr {$index < $parts ? $index : ""}]
    set x [expr {$x0 + ($x1 - $x0) * $index / $parts}]
    set y [expr {$y0 + ($y1 - $y0) * $index / $parts}]
    set buffer [new_buffer clock_trunk_$name$suffix $trunk_buffer $x $y]
    [$buffer findITerm A] connect $net
    set net [new_clock_net clock_trunk_$name${suffix}_net]
    [$buffer findITerm Y] connect $net
    lappend ::trunk_nets [$net getName]
  }
  return $net
}

set trunk_nets {}
set pin_buffer [new_buffer clock_trunk_pin $trunk_buffer $clock_x $top_y]
[$pin_buffer findITerm A] connect $core_net
set pin_net [new_clock_net clock_trunk_pin_net]
[$pin_buffer findITerm Y] connect $pin_net
lappend trunk_nets [$pin_net getName]
set centre_net [buffer_leg centre $pin_net $clock_x $top_y $clock_x $spine_y]

set column_xs [lsort -real -unique [lmap {name place} $partition_pins { lindex $place 1 }]]
foreach side {west east} columns [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
  set x [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
  set branch_net [buffer_leg $side $centre_net $clock_x $spine_y $x $spine_y]
  foreach column_x $columns {
    set index [lsearch -real $column_xs $column_x]
    set column_net [buffer_leg column$index $branch_net $x $spine_y $column_x $spine_y]
    dict for {name place} $partition_pins {
      if {abs([lindex $place 1] - $column_x) < 1.0} {
        [lindex $place 0] connect $column_net
      }
    }
  }
}

# The trunk's long wires take three times the width and twice the spacing, which cuts their resistance to a third.
create_ndr -name clock_trunk -width 3x -spacing 2x
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}

# top registers
# The top's tree moves under a start buffer beside the trunk's first buffer, and a delay line later goes
# between the trunk and that buffer.
set start [new_buffer clock_top_start $trunk_buffer [expr {$clock_x + $trunk_start_offset}] $top_y]
set top_net [new_clock_net clock_top_net]
foreach term [$core_net getITerms] {
  if {[$term getInst] eq $pin_buffer} continue
  $term disconnect
  $term connect $top_net
}
[$start findITerm A] connect $pin_net
[$start findITerm Y] connect $top_net
assign_ndr -ndr clock_trunk -net [$top_net getName]

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mid_arrival {pin} {
  with_output_to_variable text { report_arrival -scene ss -digits 3 $pin }
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# delay line
# The partitions' registers see the trunk's arrival at their pin plus their own insertion delay. Buffers
# go between the trunk and the start buffer until the top's register mean reaches that arrival.
set top_pins [lmap pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} continue
  set pin
}]
set partition_arrival [mean [lmap {name place} $partition_pins { mid_arrival [get_pins $name/core_clk] }]]
set target [expr {$partition_arrival + $partition_register_arrival}]
set line_input $pin_net
set line_count 0
while 1 {
  set top_mean [mean [lmap pin $top_pins { mid_arrival $pin }]]
  puts [format "delay line of %d: partition pins at %.1f ps, registers inside at %.1f ps, top registers at %.1f ps" \
    $line_count $partition_arrival $target $top_mean]
  if {$top_mean >= $target - $delay_step / 2 || $line_count >= $delay_line_limit} break
  incr line_count
  set buffer [new_buffer clock_top_delay$line_count $delay_buffer [expr {$clock_x + $trunk_start_offset + $line_count * 1.0}] \
    [expr {$top_y - 1.0}]]
  set net [new_clock_net clock_top_delay${line_count}_net]
  [$start findITerm A] disconnect
  [$buffer findITerm A] connect $line_input
  [$buffer findITerm Y] connect $net
  [$start findITerm A] connect $net
  set line_input $net
  detailed_placement
  estimate_parasitics -placement
}
if {abs($top_mean - $target) > $delay_step} {
  error [format "top registers at %.1f ps, %.1f ps from the partitions' registers" $top_mean [expr {$top_mean - $target}]]
}
foreach inst [$block getInsts] {
  if {[string match clock_t* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at the slow corner, hold at both
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# shift mode, where the scan inputs may change right after the edge and the reset pins bypass their
# synchronizers within one core period
read_sdc $sdc_shift
repair_timing -setup -setup_margin 0 {*}$shift_setup_options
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
report_clock_skew -digits 1 >> $report

write_db $out/cts.odb
write_def $out/cts.def
