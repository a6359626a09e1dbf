source flow/setup.tcl

read_verilog $out/synth/netlist.v
link_design $level
read_sdc $sdc_func
source $platform/setRC.tcl

# outline from the partition rows and the spine
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition [[ord::get_db] findMaster sess_part]
set part_width [expr {[$partition getWidth] / double($dbu)}]
set part_height [expr {[$partition getHeight] / double($dbu)}]
set site_width 0.054
set row_height 0.270
# Columns stand on a 0.432 um grid, at the widest pitch that keeps the channels within 12 um, where
# the sites (0.054 um) and the M5 tracks (0.048 um) of the
# partitions' pins meet the top's own.
set column_grid 0.432
set column_pitch [expr {floor(($part_width + $column_channel) / $column_grid) * $column_grid}]
set width [expr {ceil((3 * $column_pitch + $part_width + 2 * $edge_space_x) / $site_width) * $site_width}]
set height [expr {ceil((2 * $part_height + $spine + 2 * $edge_space_y) / $row_height) * $row_height}]
puts "outline: $width x $height um"
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $platform/openRoad/make_tracks.tcl

# partitions in two rows of four
# The south row is mirrored about x, so both rows turn their pin edge to the spine.
set south_y [expr {round($edge_space_y / $row_height) * $row_height}]
set north_y [expr {$south_y + $part_height + $spine}]
set left_x [expr {round(($width - 3 * $column_pitch - $part_width) / 2 / $column_grid) * $column_grid}]
foreach {name place} $partition_places {
  lassign $place column row
  set x [expr {$left_x + $column * $column_pitch}]
  if {$row eq "north"} {
    place_macro -macro_name $name -location "$x $north_y" -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location "$x $south_y" -orientation MX -exact
  }
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
set spine_y [expr {$south_y + $part_height + $spine / 2}]

# trunk lane
# The grid's via stacks from M2 to M7 stand on every rail under every M7 strap. The clock trunk's M6
# legs, at three times the width and twice the spacing, do not fit between two rails' stacks, and
# jogged round them through M7 at every strap. No rows, and so no rails or stacks, lie in a lane along
# the spine's centre, except short rows at the middle of the lane that hold the trunk's buffers, so each
# leg leaves its buffer inside the lane and runs straight.
set centre [expr {round($width / 2 / 0.064) * 0.064 + 0.016}]
set column_xs [lsort -real -unique [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sess_part"} continue
  expr {[[[$inst findITerm core_clk] getBBox] xCenter] / double($dbu)}
}]]
set trunk_xs [concat $centre $column_xs \
  [expr {([lindex $column_xs 0] + [lindex $column_xs 1]) / 2}] [expr {([lindex $column_xs 2] + [lindex $column_xs 3]) / 2}]]
set lane_rows [lsort -integer -index 0 [lmap row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] / double($dbu) <= $spine_y - $trunk_lane / 2 || [$box yMin] / double($dbu) >= $spine_y + $trunk_lane / 2} continue
  list [$box yMin] $row
}]]
lassign [lindex $lane_rows [expr {[llength $lane_rows] / 2}]] buffer_y buffer_row
set site [$buffer_row getSite]
set orient [$buffer_row getOrient]
foreach item $lane_rows {
  odb::dbRow_destroy [lindex $item 1]
}
set site_dbu [expr {round($site_width * $dbu)}]
set sites [expr {int(round($trunk_buffer_row / $site_width))}]
foreach x $trunk_xs {
  set start [expr {round(($x - $trunk_buffer_row / 2) / $site_width) * $site_dbu}]
  odb::dbRow_create [ord::get_db_block] trunk_row_[llength [[ord::get_db_block] getRows]] $site $start $buffer_y $orient \
    HORIZONTAL $sites $site_dbu
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Request and response pins sit on the north edge over the two centre columns, the update pins on the
# south edge about its centre, each clock at the centre of its edge, and the scan ports west and east.
proc bits {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}
proc place_row {pins layer edge centre pitch die_width die_height} {
  set index 0
  set clock_index [lsearch -regexp $pins {_clk$}]
  foreach pin $pins {
    set offset [expr {($index - $clock_index) * $pitch}]
    switch $edge {
      north { place_pin -pin_name $pin -layer $layer -location "[expr {$centre + $offset}] $die_height" }
      south { place_pin -pin_name $pin -layer $layer -location "[expr {$centre + $offset}] 0" }
      west  { place_pin -pin_name $pin -layer $layer -location "0 [expr {$centre + $offset}]" }
      east  { place_pin -pin_name $pin -layer $layer -location "$die_width [expr {$centre + $offset}]" }
    }
    incr index
  }
}
set north [concat [bits req_valid] [bits req_data*] [bits core_clk] [bits core_rst_n] [bits req_ready] [bits rsp_valid] [bits rsp_data*]]
set south [concat [bits upd_valid] [bits upd_data*] [bits slow_clk] [bits slow_rst_n] [bits upd_ready] [bits upd_rsp_valid] [bits upd_rsp_data*]]
set half_span [expr {$part_width + $column_channel / 2 - 2.0}]
set north_pitch [expr {floor($half_span / ([lsearch $north core_clk] + 1) / 0.064) * 0.064}]
set south_pitch [expr {floor($half_span / ([lsearch $south slow_clk] + 1) / 0.064) * 0.064}]
place_row $north $vertical_pin_layer north $centre $north_pitch $width $height
place_row $south $vertical_pin_layer south $centre $south_pitch $width $height
# Each partition's chains enter and leave on the edge nearest its column, so no chain end crosses the die.
set west [concat [bits scan_en] [bits test_mode]]
foreach bit $west_scan_bits {
  lappend west "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend west {scan_in[16]} {scan_in[17]}
set east {}
foreach bit $east_scan_bits {
  lappend east "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend east {scan_out[16]} {scan_out[17]}
set side_pitch 4.032
set spine_track [expr {round($spine_y / 0.064) * 0.064 + 0.016}]
set index 0
foreach pin $west {
  place_pin -pin_name $pin -layer $horizontal_pin_layer -location "0 [expr {$spine_track + ($index - [llength $west] / 2) * $side_pitch}]"
  incr index
}
set index 0
foreach pin $east {
  place_pin -pin_name $pin -layer $horizontal_pin_layer -location "$width [expr {$spine_track + ($index - [llength $east] / 2) * $side_pitch}]"
  incr index
}

# power grid
# Rails feed the cells of the spine and channels, M7 straps cover the die and meet the partitions' M6
# supply pins, and the M8 and M9 mesh carries the bump array.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m7_strap strap_width strap_spacing strap_pitch
add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
# Each net's straps are placed on their own, so that each M9 strap lies under the bump pads of its net,
# three under each pad. M8 meets the M9 straps of its net between the bumps too.
foreach net {VDD VSS} side {0 1} {
  foreach shift $m9_offsets {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
      -offset [expr {$bump_origin + $shift + $side * $bump_pitch / 2 - $m9_width / 2}] -nets $net
  }
  add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
    -offset [expr {$bump_origin + $side * $m8_pitch / 2 - $m8_width / 2}] -nets $net
}
add_pdn_connect -grid core -layers {M1 M2}
# V6 cuts need 45 nm of space, which the grid generator's own via arrays under the M7 straps break.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -macro -name partitions -cells sess_part -halo "$macro_halo $macro_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
pdngen

set_routing_layers -signal $min_routing_layer-$max_routing_layer
write_db $out/floorplan.odb
