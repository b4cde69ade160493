# Top settings by stage

# libraries
set vt_flavors      {L R SL}
set macro_masters   {fakeram_256x128}
set hardened_blocks {cve_cascade}
set dont_use        {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# timing at SS
set ocv_derate          0.05
set typical_only_derate 0.10
set setup_uncertainty   22
set clock_wire_layer    M5

# floorplan
set site        asap7sc7p5t
set row_height  0.27
set aspect      1.5
set core_margin 2.0

# Partitions at the corners, every pin edge facing the column
set partition_master  cve_cascade
set partition_channel 12.0
set partition_halo    1.0
set partition_corners {
    u_cascade0 {NW R0}
    u_cascade1 {NE MY}
    u_cascade2 {SW MX}
    u_cascade3 {SE R180}
}
set column_min_width 120.0

# Banks 0 and 1 above the die centre, 2 and 3 below it, the crossbar
# between. The two halves of a bank face each other across a channel, and
# the banks of a row stand bank_gap apart. The crossbar's band is 48 um:
# at 20 um its record buses overflowed 2,354 global-route edges at
# placement, and at 36 um the route overflowed by 766 tracks below the die
# centre (323 at 48). The gap between the banks took the route after
# repair from 264 tracks to 140.
set bank_macro_master fakeram_256x128
set bank_macro_regexp {g_bank\[(\d+)\]\.u_(low|high)\.}
set bank_halves       {low high}
set banks_per_row     2
set bank_channel      20.0
set bank_gap          8.0
# gcell pitch of the global route
set route_grid        0.57
set centre_band       48.0
set macro_halo        1.0

set clock_port       clk
set reset_port       rst_n
set north_west_pins  {tri_*}
set north_east_pins  {cmd_*}
set south_pins       {drain_valid drain_ready drain_cascade* drain_last drain_data* scan_en scan_in* scan_out*}
set west_pins        {apb_sel apb_enable apb_write apb_addr* apb_wdata* pclk preset_n apb_rdata* apb_ready apb_slverr}
set vertical_pin_layers   {M5 M7}
set horizontal_pin_layers {M4 M6}
set pin_edge_margin       1.0

set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width       0.018
set strap_m5         {width 0.12 spacing 0.072 pitch 5.4}
set strap_m6         {width 0.288 spacing 0.096 pitch 5.4}
set strap_m7         {width 0.544 spacing 0.256 pitch 10.8}
# Over the partitions M7 carries only their supply, at four times the
# density: with the core's 10.8 um pitch the partitions' pins still dropped
# 2.8% with bump sites every 40 um.
set strap_m7_partition {width 0.544 spacing 0.256 pitch 2.7 offset 1.0}
set strap_edge_clear 1.5

# M8 and M9 carry VDD and VSS straps of 1.6 um every 4 um. Bump sites of
# 16 x 16 um on M9 stand 40 um apart for each rail, the VSS sites offset
# by half a pitch both ways. At 60 um the partitions' pins dropped 3.9%
# (VDD) and 4.2% (VSS), with each partition drawing 108 mW where the plan
# had estimated 45.5 mW.
set mesh_strap      {width 1.6 spacing 2.4 pitch 8.0}
set bump_pitch      40.0
set bump_size       16.0
set cut_pitch_m6_m7 {0.078 0.078}
set cut_pitch_m8_m9 {0.114 0.114}

# scan
set scan_chains         8
set scan_port_offset    32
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
set block_scan_chains       8

# placement
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer   M4
# The column's logic fills a third of its free area. At a density of 0.65
# it packed into the crossbar band and the bank channels, and the route
# after repair kept 29 gcell edges over the reserve; at 0.50, 3.
set place_density     0.50
set place_pad         1

# After repair, SLVT cells with the most slack go back to LVT until SLVT is
# at most slvt_share of the cells, leaving room under the 35% cap for the
# clock tree and later repairs.
set slvt_share      0.32
set vt_swap_slack   15
set vt_swap_batch   500
set vt_swap_updates 300

# clock tree
# No root gate: each unit gates its own branch, and the partitions' clock
# pins are sinks that carry their own latency from the routed views. At 40
# ps the top's registers and memories spread over 71 ps by the timer; 25
# leaves room for the long wires of the column.
set root_clock_gate   ""
set macro_clock_pins  {clk}
set macro_feed_levels 3
# A bank's clock pin can lie far from its read registers, and that wire
# hangs on a buffer beside the feed's driver, one of macro_feed_buffers.
set macro_feed_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew    25

# Every clock buffer whose sinks' mean lies more than clock_trim_tolerance
# from the tree's mean is resized. The neighbouring clusters clock their
# port registers at 610 to 640 ps: a common delay at the clock port takes
# the mean of the registers on the core ports' paths to
# port_register_target.
set clock_trim_tolerance 3
set port_register_ports  {tri_* cmd_* drain_*}
set port_register_target 618
set clock_delay_buffer   BUFx4_ASAP7_75t_L

set setup_margin      0
# Sign-off read hold at FF within 0.3 ps on a scan path of the drain
# arbiter with no margin in repair.
set hold_margin       5
set repair_slew_margin 10

# routing
# A global route that misses setup by more than route_setup_floor ends the
# run before the detailed route.
# The reserve that global routing keeps for the detailed router is 25% on
# M2, where the cells' pins are reached, and 10 to 20% above it, where
# through wires run. With 25% on every layer the routes overflowed M6's
# reserve most, and the detailed route still finished without a violation.
set global_route_adjustments {M2 0.25 M3 0.20 M4 0.15 M5 0.15 M6 0.10 M7 0.10}
set route_setup_floor       -40

# finished layout
# Plain fillers only: decaps put in after routing can break spacing to
# wires. The M8 and M9 values are the extraction rules' resistance with
# M7's capacitance, in kohm and fF per um.
set filler_masters {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set upper_layer_rc {M8 {0.0084 0.147} M9 {0.0089 0.147}}

# picture: cells and macros, no grid layers, so the placement shows
set picture_layers     {}
set picture_resolution 0.5

# ECO
# The port registers' window is set again on the routed extraction: the
# top's own clock buffers first, then the common delay's stages, each kept
# eco_clock_margin inside the held window, the insertion ceiling and the
# partition pins' limit, and the earliest port registers' own buffers
# where the common delay alone can't. The stages may go below BUFx4 to
# slow the chain.
# At full speed the crossbar's gated branch reaches about 17 ps past the
# midpoint of the top's other sinks, so the top is aimed at 618 ps to keep
# that branch below 637 ps.
set eco_port_window         {610 640}
set eco_top_target          618
set eco_clock_margin        3
# The sign-off's extraction reads clock arrivals a few picoseconds apart
# from the flow's, in either direction: the latest sink 3.6 ps later on the
# layouts of 8e36e88 (run record 2026-12-24-hold-floor), the partition pins
# up to 5.3 ps later on those of f1e7f75 (2026-12-24-small-cells), and the
# earliest port registers 1.9 ps earlier on those of beac22c
# (2026-12-25-pass-start). The flow therefore holds the window and the
# partition pins' limit with eco_early_allowance above the floor and
# eco_late_allowance under the ceilings (held_window in clock_trim.tcl), in
# the ECO's trim, at the recovery's end and in the clock check on the
# flow's extraction.
set eco_early_allowance     4
set eco_late_allowance      4
set eco_partition_pin_limit 335
set eco_delay_buffers       {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# The trim delays the port registers' clock, and an input path's budget
# counts from their late arrival through the common delay with no
# reconvergence credit, so the trim takes setup from the input ports. On
# the layouts of cc99e42 the flow read +0.95 ps after the trim and the
# sign-off -2.17 ps at SS on tri_data into u_tri_setup.entry_slot_q (run
# record 2026-12-23-signoff-clean). With the budgets counted from the
# trimmed tree, the flow still read the worst of those paths 6.8 ps better
# than the sign-off (its own extraction gives the port's long wire more
# delay), so the ECO repairs setup to 15 ps, hold repair keeps that margin
# where it can, and the edits are taken back only below setup_margin.
set eco_setup_margin        15

# power and area recovery
# As in the partition. The flow's slack at the top read up to 11.2 ps of
# setup and 8.3 ps of hold above the sign-off's on release 1.1's layout,
# and 12.3 and 12.4 ps on release 1.2's first layout.
set recover_setup_floor 12.5
set recover_hold_floor  12.5
set recover_tolerance   0.2
set recover_route_tolerance 1.0
# The area step's nets routed again beside the top's clock trunks took the
# tree 9 ps later (latest sink 645.1 ps on the flow's extraction and
# 647.4 ps at sign-off against 640 ps, the partitions' pins to 337.3 ps
# against 335 ps, run record 2026-12-24-hold-floor), after the ECO stage
# had trimmed it to its window. The recovery therefore brings each buffer
# of the tree, those over the partitions' pins included, back to where the
# ECO stage left its sinks, within recover_clock_tolerance, once those nets
# are routed (recover_clock_trim), ahead of restoring or repairing any path.
# Each turn of that restore resizes on the wires as they stand, and the
# routing of the new cells moves the tree again: one turn left the dispatch's
# gated branch 24 ps late (latest sink 655.9 ps), and the third brought it to
# 641.3 ps on the layouts of the dispatch mend (run record
# 2026-12-25-pass-start). The path restores, the routed repair and the hold
# buffers after it then took the earliest port register from 612.4 to
# 610.5 ps there. Where the held window misses after them, the restore
# runs again with the earliest port registers lifted, for up to
# recover_clock_turns turns; where the tree's cells can't bring a branch
# back, the common delay is aimed again with the lift, as in the ECO
# stage, for as many turns; the floors are mended after them, and the
# turns are taken back on their own if a floor still fails. The ECO's trim
# takes up to recover_clock_turns turns of its common delay and lift.
set recover_area        1
set recover_clock_trim  1
set recover_clock_tolerance 1.0
set recover_clock_turns 6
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
# routing took below their own floors get a hold buffer at the pin. The
# dispatch mend's layout left 111 of them, mostly scan inputs of the
# dispatch's pass-set registers, each 8 to 12.5 ps.
set recover_hold_buffer HB1xp67_ASAP7_75t_R
set recover_hold_mends  200
set recover_keep_regexp {_sync(_[a-z]+)?\.stage[12]\$}
set recover_data_inputs  {tri_valid tri_data* cmd_valid cmd_data* drain_ready apb_sel apb_enable apb_write apb_addr* apb_wdata*}
set recover_data_outputs {tri_ready cmd_ready drain_valid drain_data* drain_cascade* drain_last apb_rdata* apb_ready apb_slverr}
