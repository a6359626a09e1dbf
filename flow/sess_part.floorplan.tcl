source flow/setup.tcl

read_verilog $out/synth/netlist.v
link_design $level
read_sdc $sdc_func
source $platform/setRC.tcl

# outline from the starting utilization
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]]
set macro_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.270
set macro_width 16.72
set macro_height 42.0
set row_width [expr {8 * $macro_width + 4 * $macro_channel}]
set width [expr {ceil(($row_width + 2 * $macro_edge_space) / $site_width) * $site_width}]
set core_height [expr {ceil(($cell_area + $macro_area) / $utilization / $width / $row_height) * $row_height}]
set height [expr {$core_height + $pin_row_space}]
puts "outline: cells $cell_area um2, macros $macro_area um2, die $width x $height um, core from y = $pin_row_space um"
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $pin_row_space $width $height" -site $site
source $platform/openRoad/make_tracks.tcl

# memory rows
# Each way is a pair of macros whose pin edges face each other across the channel (left MY, right R0),
# and neighbouring pairs abut back to back. T1 sits on the pin edge, T0 on the far edge.
set left_edge [expr {($width - $row_width) / 2}]
set row_y(t1) $pin_edge_space
# Both rows stand on a multiple of 2.16 um, where site rows (0.27 um) and M4 tracks (0.048 um) meet,
# because the router reaches the memory pins on M4 only from their tracks.
set macro_grid 2.16
set row_y(t0) [expr {floor(($height - $far_edge_space - $macro_height) / $macro_grid) * $macro_grid}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_t([01])_w([0-3])\.u_(high|low)\.} $name -> table way half]} {
    error "memory $name is not one of the way macros"
  }
  set pair_x [expr {$left_edge + $way * (2 * $macro_width + $macro_channel)}]
  if {$half eq "high"} {
    place_macro -macro_name $name -location "$pair_x $row_y(t$table)" -orientation MY -exact
  } else {
    place_macro -macro_name $name -location "[expr {$pair_x + $macro_width + $macro_channel}] $row_y(t$table)" -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins on the south edge
# The pins face the column bank in interface order, the lookup bus left of the clock and the rest right.
proc bits {pattern} {
  set ports [get_ports $pattern]
  lsort -dictionary [lmap port $ports { get_full_name $port }]
}
set left_pins [concat [bits lk_valid] [bits lk_op*] [bits lk_dual] [bits lk_index*] [bits lk_data*]]
set right_pins [concat [bits core_rst_n] [bits rs_valid] [bits rs_data*] [bits up_valid] [bits up_ready] \
  [bits up_delete] [bits up_tag*] [bits up_epoch*] [bits up_entry*] [bits ur_valid] [bits ur_ready] \
  [bits ur_status*] [bits ur_tag*] [bits ur_epoch*] [bits st_*] [bits scan_en] [bits test_mode] \
  [bits scan_in*] [bits scan_out*]]
set track_pitch 0.048
set track_offset 0.012
set pin_count [expr {[llength $left_pins] + [llength $right_pins] + 1}]
set pin_pitch [expr {floor(($width - 4.0) / $pin_count / $track_pitch) * $track_pitch}]
set centre_track [expr {round(($width / 2 - $track_offset) / $track_pitch)}]
set centre [expr {$track_offset + $centre_track * $track_pitch}]
place_pin -pin_name core_clk -layer $pin_layer -location "$centre 0"
set x $centre
foreach pin [lreverse $left_pins] {
  set x [expr {$x - $pin_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location "$x 0"
}
set x $centre
foreach pin $right_pins {
  set x [expr {$x + $pin_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location "$x 0"
}
set placed [expr {[llength $left_pins] + [llength $right_pins] + 1}]
if {$placed != [llength [get_ports *]]} {
  error "pins: $placed placed of [llength [get_ports *]] ports"
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins [lindex $strap_layers end]
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer $strap_layers width $strap_width spacing $strap_spacing pitch $strap_pitch {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory supply
# The macros carry their supply on horizontal M4 bars, which the M5 straps above them pick up.
define_pdn_grid -macro -name memories -cells fakeram_256x64 -halo "$macro_halo $macro_halo"
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

set_routing_layers -signal $min_routing_layer-$max_routing_layer
write_db $out/floorplan.odb
