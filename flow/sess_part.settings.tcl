set extra_lefs {}
set extra_libs {}

# synthesis
set sdc_func constraints/sess_part.func.sdc
set sdc_shift constraints/sess_part.shift.sdc

# floorplan
set utilization 0.52
set macro_channel 9.0
set macro_edge_space 1.1
set pin_edge_space 4.32
set far_edge_space 1.08
set macro_halo 0.5
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set pin_layer M5
# The rows start two rows above the pin edge, because the M5 straps stop short of the pins and would
# leave the lowest VSS rail fed only beyond the last pin.
set pin_row_space 0.54

# floorplan targets
set utilization_tolerance 0.005
set utilization_range_min 0.50
set utilization_range_max 0.60
set pin_layers {M5}
set pin_sides {* south}
set centred_pins {core_clk}
set limit_top_layer M6

# power grid
set rail_width 0.018
set strap_layers {M5 M6}
set strap_width {0.12 0.288}
set strap_spacing {0.072 0.096}
# M5 straps at half the M6 pitch pick up each SRAM's M4 supply bars at three places or more.
set strap_pitch {5.4 10.8}

# placement and routing
set min_routing_layer M2
set max_routing_layer M6
set placement_density 0.62
set min_clock_layer M4
set routing_adjustment 0.25
# percent of the slew and load limits kept for detailed routing
set slew_margin 10
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# clock gates stay LVT or SLVT when repair sizes them
set dont_use {DFFHQx4_* DFFLQ* DHLx* DLLx* *_ASAP7_75t_L ICG*_ASAP7_75t_R}

# clock tree
# LVT cells are barred from the logic, so the tree frees its own buffers for its run only.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
# kohm and fF per um of M5, as the platform's RC table gives them
set clock_wire_rc {0.0193 0.172}
set clock_max_skew 40
set memory_start_buffer BUFx12f_ASAP7_75t_L
set memory_row_buffer BUFx16f_ASAP7_75t_L
set memory_tap_buffer BUFx16f_ASAP7_75t_L
set memory_clock_lead 40
set hold_margin 6
# hold margin of the ECO on the routed layout, the same as the top's: the top's sign-off read a routed
# path 9.5 ps further below hold than the flow's own extraction did
set eco_hold_margin 15

# clock and Vt targets
set insertion_budget 300
set skew_budget 100
set slvt_share_limit 28

# scan
set scan_chains {{core_clk scan_in[0] scan_out[0]} {core_clk scan_in[1] scan_out[1]}}
set scan_strip 10.8
# the synchronizer wrappers name their flops stage, and those stay plain
set scan_exclude {\.stage\\?\[[0-9]+\\?\]}

# pictures
set picture_resolution 0.2
