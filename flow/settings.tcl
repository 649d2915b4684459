# Layout settings of olf, by stage

# Design
set design_name olf
set thread_count 4
set platform_dir $::env(PLATFORM_DIR)
set stack_dir $::env(STACK_DIR)
set results_dir $::env(RESULTS_DIR)

# Technology and libraries
set stack_tech_lef $stack_dir/asap7_tech_7m.lef
set stack_rc_script $stack_dir/setRC.tcl
set vt_flavours {L SL}
set library_families {AO INVBUF OA SIMPLE SEQ}
set corner_libraries {slow SS fast FF}
set macro_masters {fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set target_utilization 0.53
# Empty: S is solved from the netlist for the target utilization. Set, it is the outline side in um. It is fixed, so
# that pins, pin order and macro places stay those that chip integration has; 246.24 um is what the netlist at RTL
# freeze, 10,618.5 um2 of cells and 12,001.3 um2 of macros, gave at the target utilization.
set outline_side 246.24
set site_name asap7sc7p5t
set core_margin 2.16
set floorplan_grid 2.16
set edge_keepout 14.0
set pin_channel 15.0
set shared_channel 31.0
set macro_halo 1.0
set current_store_gap 16.2
# The flag store stands south, out of the middle of the elbow, where the datapath's congestion peaks.
set flag_store_place south

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
# The M6 and M7 straps carry most of the static drop, so both are at their widest: M7 at its largest allowed width,
# and M6 because a wider strap comes within 72 nm of the other net's stacks on the rails beside it. The pitch is
# what keeps the drop within 3%. The stacks keep four cuts across the strap, so they block about 13% of M3 and M5
# tracks in place of 20%.
set m6_strap_width 0.288
set m6_strap_pitch 4.86
set m7_strap_width 0.544
set m7_strap_pitch 4.86
set stack_columns 4
set macro_strap_width 0.12
set macro_strap_spacing 0.072
set macro_strap_pitch 2.16
set grid_cut_pitch 0.078
set m2_end_cap 0.008
# Forward extension of M2's LEF58_EOLKEEPOUT in the technology LEF
set m2_eol_keepout 0.031

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_avoidance 2.16

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
# Global routing keeps a quarter of each layer's tracks for the detailed router's pin access and detours. M5 to M7
# reach no cell pin, and the straps already take their tracks out of the capacity, so they keep less.
set routing_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.15 M7 0.15}

# Global placement. The band datapath fills the elbow, and an elbow blockage of 40% spreads it toward the arms,
# where the congestion map has free tracks. A target density of 0.45 lies below what the cells need, so the placer
# raises it to the least it can (GPL-0302).
set place_density 0.45
set routability_max_density 0.99
# The placer swells cells where the routes crowd until demand is at most this share of capacity. At 1.0 global
# routing leaves thousands of tracks over, mostly in the neck above the near chroma row buffer.
set routability_target 0.75
set place_timing_driven 1
# With seed 1 this netlist's global routes overflow by over 200,000 tracks; seed 3 gives a scan_en net over its
# limits.
set place_seed 2
set corner_blockage_size 40.0
set corner_blockage_density 40
set elbow_blockage_density 40
# The hub channel between the chroma row buffers holds only their hub registers, in a strip beside each macro's
# pins, and the strip of the south arm above them is kept thin, so that fewer wires cross the neck to the elbow.
set hub_channel_blockage_density 0
set hub_strip 8.0
set arm_strip_blockage_density 30

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chains {clk 15 hclk 1}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_band_height 10.8
# Planned scan_en tree: largest fanout at the leaves, then at each level above. The levels above the leaves drive
# 12 and 6, since wider nets there span too much wire for their slew limit on the largest buffer.
set scan_enable_fanouts {48 12 6}
set scan_enable_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set scan_enable_inverter_cell INVx4_ASAP7_75t_L

# Placement repair
set slew_margin 10
set cap_margin 10
set setup_repair_margin 0.0

# Clock tree
set macro_clock_pins {clk rclk wclk}
set register_masters {^(SDF|DFF)}
# Every gate of the RTL is copied for each group of at most 24 of its registers within 40 um, and the copy drives
# them alone. An ICGx5 with 24 clock pins and their wire gives about 41 ps of clock-pin slew at TT, within the
# sign-off's 60 ps. Copies of 12 registers or more are ICGx8DC, whose own delay at that load is nearer to that of an
# ICGx5 with a few registers.
set cts_gate_flops 24
set cts_gate_extent 40.0
set cts_gate_cell ICGx5_ASAP7_75t_L
set cts_gate_large_flops 12
set cts_gate_large_cell ICGx8DC_ASAP7_75t_L
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffer_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_macro_buffer BUFx12_ASAP7_75t_L
# Fed three tree levels up through a BUFx4, the macro clock pins arrive some 55 to 60 ps before the registers at SS
# and 35 ps at FF. Hold repair covers the rest of their inputs' 50 ps.
set cts_macro_lead_levels 3
set cts_macro_feed_buffer BUFx4_ASAP7_75t_L
set cts_max_skew 20
# Deepest register in cells from its clock port, counting buffers and gates
set cts_max_levels 10
# Leaf balance after the tree (flow/clock_balance.tcl). A leaf takes a cell of its own family, whose clock inputs
# load the tree alike (ICGx1 to ICGx5 2.13 fF, the DC gates 5.75 fF, BUFx2 to BUFx5 0.52 to 0.61 fF, BUFx6f, x10
# and x12 1.16 fF at SS); lift cells may stand in front of an early leaf; a choice may leave at most
# cts_balance_max_slew ps of clock-pin slew at SS; a lift cell is tried for a leaf that every cell of its family
# leaves more than cts_balance_lift_window ps below the median; the target is searched in steps of
# cts_balance_step ps.
set cts_balance_families {
  {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  {ICGx2p67DC_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
  {BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L}
}
set cts_balance_lift_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_balance_max_slew 60
set cts_balance_lift_window 4
set cts_balance_step 0.5
# Double width and spacing on the upper half of the tree's levels, the builder's default. With the extraction rules
# read, a rule on every level gives more routed pair skew at SS, not less.
set cts_ndr half
set scan_enable_max_fanout 64
# Deepest scan_en tree in nets from the port net down, one more than its levels of buffers
set scan_enable_max_levels 6

# Timing repair after the tree
set hold_repair_margin 0
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Global routing
set antenna_ratio_margin 30

# Detailed routing and fill
set route_thread_count 8
set route_end_iteration 20
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO on the routed design, in ps
# Setup is repaired to zero slack by the flow's extraction: the core clock's constraints already carry the OCV
# derates and uncertainty that the sign-off reads.
set eco_setup_margin 0
# Hold is kept 10 ps in hand, since the sign-off reads hold up to a few ps below the flow's own extraction, and a
# parent's flat timing reads a block's inner hold a few ps worse than the block alone does.
set eco_hold_margin 10
# Each end below the margin takes one delay cell at its pin a round, for up to three rounds, before repair_timing
# takes what is left, so that paths that meet hold narrowly are not padded.
set eco_hold_rounds 3
# Each input keeps 10 ps of hold as the hand-off models see it, without the input drivers (flow/input_hold.tcl),
# for the same two reasons as inner paths.
set eco_input_hold_margin 10
# The smallest delay cell, so that one cell at an end adds little more than the margin asks.
set eco_hold_cell HB1xp67_ASAP7_75t_L
