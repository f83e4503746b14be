# ----------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ----------------------------------------------------------------------------

# ============================================================================
# Paths and run
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set build_dir    $::env(BUILD_DIR)
set sdc_file     $::env(SDC_FILE)
set threads      $::env(FLOW_THREADS)

set tech_lef     asap7_tech_1x_201209.lef
set vt_flavours  {L R SL}
set site_name    asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

# ============================================================================
# Floorplan
# ============================================================================

# Outline from the synthesized cell area, with the tallest macro setting the
# core height
set target_utilization 0.52
set die_margin         1.08
set row_pair_height    0.54

# Macro columns west to east. Each entry gives the bay share ahead of the
# column (of the width that the columns leave), the side that its pins face,
# and its macros by instance pattern and master, stacked from the south edge.
# Back-to-back columns have a share of zero. The generation table is half
# height and stands at the south edge inside the hit-check bay. The tag
# column stands at the west edge, since the control-plane bridge places
# beside the update engine in the hit-check bay.
set macro_columns {
    {0.000 east {{u_cache*.u_tag_sram.u_macro    fakeram_256x128}}}
    {0.175 west {{u_cache*.u_gen_sram.u_macro    fakeram7_256x32}}}
    {0.150 west {{u_cache*.u_data_sram0.u_macro  fakeram_256x128}}}
    {0.000 east {{u_cache*.u_data_sram1.u_macro  fakeram_256x128}}}
    {0.285 west {{u_cache*.u_data_sram2.u_macro  fakeram_256x128}}}
    {0.000 east {{u_cache*.u_data_sram3.u_macro  fakeram_256x128}}}
    {0.390 west {{u_commit*.u_conn_sram0.u_macro fakeram_256x64}
                 {u_commit*.u_conn_sram1.u_macro fakeram_256x64}}}
}

# The west pins rise to M6 in this channel and cross the tag column there
set west_column_channel 1.08

# Macros stacked in one column stand four M4 pitches apart. The router takes
# the lower macro's obstruction as a wide shape and asks 72 nm of M4 spacing
# from it to the upper macro's first pin, which abutting macros leave at 48.
set stack_gap 0.192

# Keep-outs beside each macro
set pin_edge_halo      1.08
set hold_strip_depth   2.7
set side_halo          0.54
set min_row_gap        14.0

# Welltaps
set tap_distance 25

# Pin groups by edge, over the bay that uses them. Bays are counted from 0 at
# the west edge between full-height columns, and each span is a fraction of
# its bay. The control-plane pins stay west of the generation table, which
# stands on the south edge of bay 0.
set pin_groups {
    {north request    0 {0.10 0.90}}
    {north descriptor 2 {0.03 0.97}}
    {south control    0 {0.05 0.45}}
    {south health     1 {0.20 0.80}}
}

# ============================================================================
# Power grid
# ============================================================================

set rail_width 0.018

# M5 ties the rails up to M6, M6 crosses the macro columns, and M7 carries
# supply from the north and south edges
set strap_m5_width   0.120
set strap_m5_spacing 0.072
set strap_m5_pitch   5.400
set strap_m5_offset  0.300

set strap_m6_width   0.288
set strap_m6_spacing 0.096
set strap_m6_pitch   10.800
set strap_m6_offset  1.296

set strap_m7_width   0.544
set strap_m7_spacing 0.096

# M7 pairs over a macro span and over a bay. A macro in a full-height column
# sends its current up to 42 um along M7 to a feed, so the macros get pairs
# at a finer pitch than the cells.
set strap_m7_macro_pitch 5.600
set strap_m7_bay_pitch   9.000

# M5 pairs over each macro, kept off its pin edge
set strap_m5_macro_pitch 2.700
set macro_pin_clearance  1.080
set macro_far_margin     0.300

# Via cut pitch for the M6 to M7 connection (V6 needs 45 nm between cuts)
set m6_m7_cut_pitch 0.078


# ============================================================================
# Scan
# ============================================================================

set scan_master_map {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set chain_count      16
set cp_chain         15
set sync_pattern     *sync*

# ============================================================================
# Placement
# ============================================================================

set place_density            0.62
set timing_reweight_overflow {30}
set detail_max_displacement  {40 20}

# The kit's Liberty sets no fanout limit. Run 11 left nets of 83 and 86
# loads, whose extracted via-rich trees (6.9 kOhm) broke the slew limit at FF
# by 12 ps, so repair splits every net above this fanout.
set max_fanout               32

# ============================================================================
# Corners and cell use
# ============================================================================

# Hold is repaired and reported at both corners from the clock tree on
set corners        {SS FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ============================================================================
# Clock tree
# ============================================================================

set clock_wire_layer      M5
set trunk_buffer          BUFx12_ASAP7_75t_L
set trunk_spacing         60.0
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer     BUFx12_ASAP7_75t_L
set sink_cluster_size     20
set sink_cluster_diameter 40

# Delay ahead of each clock gate, in steps of one buffer (ps at SS)
set gate_delay_buffer     BUFx2_ASAP7_75t_L
set gate_delay_step       15.0
set gate_delay_rounds     12

# Margins of timing repair, in ps. A hold margin of 25 asked for 11,142 hold
# buffers at the clock tree, stopped at the repair's buffer limit and left
# 344 endpoints up to 44 ps short at FF (RSZ-0064), so it stays at 15.
# With no setup margin, setup after detailed route ended between -3.5 and
# +15.9 ps, and no Vt swap may follow the route, so setup is repaired to 10
# ps ahead of it.
set setup_margin 10
set hold_margin  15

# ============================================================================
# Routing
# ============================================================================

set signal_layers    M2-M7
set clock_layers     M4-M7
set layer_adjustment 0.25

# M6 is the only layer on which a net crosses a macro column, and it has no
# pins and few vias there. At 0.25 the global router left 462 overflows, all
# over the way 2 and 3 columns, where 830 nets cross 1,220 free tracks.
set m6_adjustment    0.10
set fill_masters     {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
