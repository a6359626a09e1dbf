set extra_lefs {build/sess_part/views/sess_part.lef}
set extra_libs [list build/sess_part/views/sess_part_$corner.lib]

# synthesis
set sdc_func constraints/sess_top.func.sdc
set sdc_shift constraints/sess_top.shift.sdc

# floorplan
set site asap7sc7p5t
set edge_space_x 10.0
set edge_space_y 7.0
set column_channel 12.0
set spine 32.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
# column and row of each partition, as the column banks serve them
set partition_places {
  u_part0 {0 north} u_part1 {1 north} u_part2 {2 north} u_part3 {3 north}
  u_part4 {0 south} u_part5 {1 south} u_part6 {2 south} u_part7 {3 south}
}
# scan bits of the west columns (u_part0, 1, 4, 5) and the east columns (u_part2, 3, 6, 7)
set west_scan_bits {0 1 2 3 8 9 10 11}
set east_scan_bits {4 5 6 7 12 13 14 15}
set vertical_pin_layer M7
set horizontal_pin_layer M6

# floorplan targets
set utilization_range_min 0.0
set utilization_range_max 1.0
set pin_layers {M6 M7}
set pin_sides {req_* north rsp_* north core_clk north core_rst_n north upd_* south slow_clk south slow_rst_n south
  {scan_in\[[0-3]\]} west {scan_out\[[0-3]\]} west {scan_in\[[89]\]} west {scan_out\[[89]\]} west
  {scan_in\[1[01]\]} west {scan_out\[1[01]\]} west {scan_in\[1[67]\]} west
  {scan_in\[[4-7]\]} east {scan_out\[[4-7]\]} east {scan_in\[1[2-5]\]} east {scan_out\[1[2-5]\]} east
  {scan_out\[1[67]\]} east scan_en west test_mode west}
set centred_pins {core_clk slow_clk}
set limit_top_layer M7

# power grid
set rail_width 0.018
set m7_strap {0.544 0.544 5.4}
# The M8 and M9 mesh lies under the chip's bump array, each rail's bumps 40 um apart with the other
# rail's halfway between them, so every bump sits on a strap of its own net.
set bump_pitch 40.0
set bump_origin 20.0
set bump_pad 16.0
# The first top sign-off read 5.3% of static drop on VDD and 6.0% on VSS with 1.6 um M8 and M9 straps
# at the bump pitch, and 2.07% and 2.09% with one 2.0 um M9 strap under each pad, M8 every 10 um and
# 0.8 um M7 straps every 5.4 um. M6 to M9 all have about 0.4 ohm a square, and M8 and M9 take at most
# 2.0 um, so each pad covers three M9 straps 6 um apart and M8 runs every 8.4 um for each net, 2.2 um
# from the other net's straps (the grid generator drops the second net's 2.0 um straps that stand
# 2.0 um or less from the first net's, which left VSS with two M8 straps at pitches of 6.4 and 8 um).
# M7 straps take the widest width of the layer's width table (0.544 um) every 5.4 um for each net: at
# 2.7 um the clock trunk's wires took a third more capacitance and reached the western partitions at
# 251 to 255 ps, over the trunk's budget of 240 ps.
set m9_width 2.0
set m9_offsets {-6.0 0.0 6.0}
set m8_width 2.0
set m8_pitch 8.4

# placement and routing
set min_routing_layer M2
set max_routing_layer M7
set placement_density 0.5
# Clock nets keep off M4, where the trunk otherwise ran parts of its legs on thin wire.
set min_clock_layer M5
set routing_adjustment 0.25
# percent of the slew and load limits kept for detailed routing
set slew_margin 10
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* *_ASAP7_75t_L ICG*_ASAP7_75t_R}

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 40
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_edge_space 3.0
set trunk_repeat_distance 200.0
set trunk_start_offset 4.0
set trunk_lane 1.35
set trunk_buffer_row 10.8
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step 20.0
set delay_line_limit 24
# mean register arrival inside a partition at SS from its clock pin, as the flat clock check measured it
# in the top (a partition's own sign-off reads 232 ps behind the slower driver of its constraints)
set partition_register_arrival 190.0
# Sign-off read hold at the update queue's inputs 6 ps below the flow's own figure.
set hold_margin 12
# hold margin of the ECO on the routed layout, over the 9.5 ps by which the sign-off's extraction read
# the worst boundary path below the flow's own
set eco_hold_margin 15

# clock and Vt targets
set trunk_budget 240
set insertion_budget 590
set skew_budget 100
set slvt_share_limit 28

# scan
set scan_exclude {\.stage\\?\[[0-9]+\\?\]}
set scan_chains {{core_clk scan_in[16] scan_out[16]} {slow_clk scan_in[17] scan_out[17]}}
set scan_strip 10.8

# pictures
set picture_resolution 0.25
