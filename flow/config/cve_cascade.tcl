# Cascade partition settings by stage

# libraries
set vt_flavors      {L R SL}
set macro_masters   {fakeregfile_64x64}
set hardened_blocks {}
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# timing at SS
set ocv_derate          0.05
set typical_only_derate 0.10
set setup_uncertainty   22
set clock_wire_layer    M5

# floorplan
set site             asap7sc7p5t
set utilization      0.62
set row_height       0.27

# The outline was solved once, at the RTL freeze, for 62% of the
# scan-swapped cells and the macros; it stays fixed from then on, and the
# utilization check holds the scan stage to 62% +- 1 point.
set outline          {136.512 133.380}

# The height is solved from the top's geometry: with partitions at the four
# corners, channels of top_channel and a 3:2 die, this leaves the central
# column top_column_width wide.
set top_column_width 120.0
set top_channel      12.0

# Two rows of three A/B pairs along the north and south edges. Buffer A is
# placed MY and buffer B R0 beside it, pins facing across a channel that
# holds the steering of that slice.
set depth_macro_master fakeregfile_64x64
set depth_macro_regexp {g_slice\[(\d+)\]\.u_ram_([ab])\.}
set pairs_per_row      3
set pair_channel       14.0
# gcell pitch of the global route
set route_grid         0.57
set macro_halo         1.0
# The south row stands four cell rows off the die edge: flush with it, the
# B macros' pins at the edge left the global route one track short on the
# edge's gcells. The north row stays flush, since four rows below it left
# one gcell short at the corner of a B macro.
set macro_edge_clear   1.08

# Pins on M4 alone: in the MX and R180 copies at the top the M4 and M6
# track grids cannot both fall on the partition's pins.
set pin_layers        {M4}
set clock_port        clk
set pins_north_of_clk {tcmd_* cfg_* stat_* rst_n}
# The tile port sits next to the fetch port, away from the south row: with
# it at the south end, the drain's wires ran over the south row's macros
# and the global route overflowed there by 639 tracks.
set pins_south_of_clk {fetch_* tile_* record_* scan_*}
set pin_edge_margin   1.0

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set supply_pin_layer M6
set rail_width       0.018
# M5 at half the M6 pitch, because rows that end at a macro's halo are fed
# from one side only. At 5.4 um a row end beside a macro clock buffer
# dropped 8.1 mV (1.16%).
set strap_m5         {width 0.12 spacing 0.072 pitch 2.7}
set strap_m6         {width 0.288 spacing 0.096 pitch 5.4}
set strap_edge_clear 1.5

# Each depth macro draws its current through the vias where M5 crosses its
# M4 pins. At the core's 5.4 um pitch one via carried over half of it and
# the drop there reached 1.8%, so the macros get M5 straps of their own.
set strap_m5_macro   {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}

# scan
set scan_chains         8
set scan_port_offset    0
set scan_max_length     1500
set scan_enable_port    scan_en
set scan_flop_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFHQx4  SDFHx4
}
set scan_exclude_regexp     {reset_sync}
set sync_first_stage_regexp {\.stage1(\$|_reg|$)}

# placement
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer   M4
set place_density     0.70
set place_pad         1

# After repair, SLVT cells with the most slack go back to LVT until SLVT is
# at most slvt_share of the cells, leaving room under the 35% cap for the
# clock tree and later repairs.
set slvt_share      0.32
set vt_swap_slack   15
set vt_swap_batch   500
set vt_swap_updates 300

# clock tree
# The tree is built of LVT buffers from the root gate down. Its skew limit
# leaves 15 ps of the 45 ps share for routing, which added 12 to 14 ps.
set root_clock_gate   u_cg_root.u_icg
set root_gate_inset   1.0
set macro_clock_pins  {wclk rclk}
set macro_feed_levels 3
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    30
# The builder's own slew aim fell from 37.5 to 33.1 ps when the fetch and
# drain registers got gates of their own, and it built 524 leaves where
# 316 had done. The aim stays at 37.5 ps.
set clock_max_slew    37.5
# The top places the partition pins for a tree of release 1.1's mean (287 ps
# at SS on placement parasitics), and a faster tree would take them past
# 335 ps. A faster tree is delayed at the clock pin.
set clock_tree_mean    287
set clock_delay_buffer BUFx4_ASAP7_75t_L
# The builder left the depth macros and some gated register groups 30 ps
# after the mean, so buffers whose sinks lie further than this from the
# mean are resized after the tree.
set clock_trim_tolerance 3
# Routing after the last repair took 5 to 8 ps from the transform's
# paths, and sign-off then missed by 3.3 ps, so repair aims 10 ps high.
set setup_margin      10
set hold_margin       5
set repair_slew_margin 10

# routing
# A global route that misses setup by more than route_setup_floor ends the
# run before the detailed route.
# The reserve that global routing keeps for the detailed router is 25% on
# M2, where the cells' pins are reached, and 10 to 20% above it, where
# through wires run. With 25% on every layer the routes overflowed M6's
# reserve most, and the detailed route still finished without a violation.
set global_route_adjustments {M2 0.25 M3 0.20 M4 0.15 M5 0.15 M6 0.10}
set route_setup_floor       -40

# finished layout
# Plain fillers only: decaps put in after routing can break spacing to wires.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# picture: cells and macros, no grid layers, so the placement shows
set picture_layers     {}
set picture_resolution 0.25

# power and area recovery
# Recovery on the routed extraction spends setup slack at SS down to
# recover_setup_floor and hold slack at FF down to recover_hold_floor, at
# each endpoint. The floors cover the largest amount by which the flow's
# slack read above the sign-off's at any endpoint of the partition: 4.8 ps
# of setup and 9.3 ps of hold on release 1.1's layout, 4.4 and 10.2 ps on
# release 1.2's first layout (run records 2026-12-24-port-pessimism and
# 2026-12-24-hold-floor). The setup floor also leaves the few ps that flat
# timing takes from a block's paths. No endpoint above a floor goes below
# it. One that stands below a floor when a step begins may lose at most
# recover_tolerance in the step (the registers' flavours, the logic's
# flavours), or recover_route_tolerance in the area step, whose nets are
# routed again and whose router moves neighbouring wires too.
set recover_setup_floor 10
set recover_hold_floor  10.5
set recover_tolerance   0.2
set recover_route_tolerance 1.0
set recover_area        1
set recover_flavours    {SL L R}
set recover_gap         2
set recover_batch       2000
set recover_rounds      5
set recover_updates     200
set recover_share       0.6
set recover_paths       200
set recover_buffer_load 2.0
set recover_route_guard {1 0.5}
set recover_route_turns 1
# Registers take their slower flavours ahead of the area step. The area
# step may take the library's weakest drives, which the platform's dont_use
# keeps from synthesis and repair (*xp* and *x1p*): HB1xp67, a buffer of
# smaller footprint and more delay, and the xp twins of the two-input
# gates, XOR2 and the AOI and OAI cells, a third to a half smaller than the
# x1 cells that synthesis gave. Each change keeps the slew and load floors.
set recover_registers_first 1
set recover_small_cells {*xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*}
# After the routed repair, up to recover_hold_mends hold endpoints that
# routing took below their own floors get a hold buffer at the pin.
set recover_hold_buffer HB1xp67_ASAP7_75t_R
set recover_hold_mends  50
set recover_keep_regexp {_sync(_[a-z]+)?\.stage[12]\$}
set recover_data_inputs  {tcmd_valid tcmd_data* record_valid record_data* fetch_ready tile_ready cfg_*}
set recover_data_outputs {tcmd_ready fetch_valid fetch_slot* tile_valid tile_data* tile_last stat_*}
