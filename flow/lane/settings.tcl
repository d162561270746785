# Lane flow settings

# outline
set lane_utilization     0.62
# Repair, hold cells and the test-mode pads grew the synthesized cell area by
# 14% in the first full pass.
set lane_repair_growth   0.12
set top_channel_width    12.0
set top_spine_height     50.0
set top_aspect_ratio     1.5
set row_height           0.270
set site_width           0.054

# macro columns, west to east: kind, orientation, engines
set macro_columns {
    {subsequence MY {0 1 2}}
    {channel 1}
    {count R0 {0 1 2}}
    {count MY {3 4 5}}
    {channel 2}
    {subsequence R0 {3 4 5}}
    {subsequence MY {6 7}}
    {channel 3}
    {count R0 {6 7}}
}
set count_master       fakeram7_64x256
set subsequence_master fakeram_256x64
# A count macro has a pin on every second M4 track of its pin edge, and each
# input needs hold buffers, so the halo leaves room for both.
set macro_halo         2.16
set macro_pair_gap     2.16
# A column's macros abut, since their pins are all on the channel side, and
# the column stands 4 rows from the outer edge. The port registers, the table
# port and the BIST controller sit in the channels, so the strip on the spine
# edge holds pins, port buffers and repeaters, and the wires that cross under
# the columns between channels. Its 32 rows make the lane 556 rows tall, a
# little over three bump pitches.
set macro_stack_gap    0.0
set macro_edge_gap     1.08
set min_channel_width  20.0
set strip_min_height   8.64

# routing and pins
set min_routing_layer  M2
set max_routing_layer  M6
set pin_layer          M5
set pin_edge           bottom
set pin_spread         0.0
# idx_valid and idx_run enable index registers in every channel, so they
# enter at the middle of the edge.
set centre_pins        {idx_valid idx_run}
set centre_pin_span    20.0

# wells
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid, pins on M6 for the top's vias
# The M6 straps run the lane's full width, VSS centred at the offset and VDD
# one strap and spacing above it, repeating at the pitch. The abstract gives
# them as pieces no longer than the M6 pitch, because the top draws a block's
# current from the middle of each pin shape.
set grid_top_layer   M6
set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   2.16
set m5_strap_offset  0.300
set m5_edge_straps   1
set m5_edge_gap      0.1
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.4
set m6_strap_offset  0.513

# placement
set place_density    0.60
set port_buffer      BUFx4_ASAP7_75t_L
set place_setup_margin 0
set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# clock tree
# The tables are clocked from the register tree's leaves, not from a tree of
# their own, which would run them ahead of the registers that feed them and
# cost hold buffers at every table input.
set table_clock_pin     clk
set cts_table_buffer    BUFx4_ASAP7_75t_L
# The skew bound keeps every register within 30 ps of the mean arrival, the
# spread that the port budgets allow on this kit.
set cts_max_skew        30
# The clock-pin slew limit is 60 ps at the typical corner, which the slow
# corner's 80 ps aim is meant to cover.
set cts_max_slew        80
# LVT buffers keep the insertion short, so less of it varies with the corner.
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer     BUFx16f_ASAP7_75t_L
# A cluster spans at most the narrowest engine channel, so the leaves stay
# inside their channel and do not reach across a macro column.
set cts_cluster_size    24
set cts_cluster_diameter 20
# Trunks route on M4 to M6, where M5 has 19 ohm/um against the platform's
# 51 ohm/um clock estimate.
set clock_min_layer     M4
set clock_max_layer     M6
set clock_wire_layer    M5
# The tables' Liberty asks 50 ps of hold at their inputs (55 ps with the
# derate), which the hold repair meets at both corners. Other ends keep 5 ps.
set cts_hold_margin     5
# Setup is repaired with 10 ps in hand, which the hold repair after it spends.
set cts_setup_margin    10
# Test-mode hold pads are delay cells, each with the least delay that it
# adds at the corner where the end misses, smallest first. The shaped mode
# must keep the guard on top of a pad that it times.
set cts_scan_hold_cells {
    {HB1xp67_ASAP7_75t_R 12} {HB2xp67_ASAP7_75t_R 20} {HB3xp67_ASAP7_75t_R 30} {HB4xp67_ASAP7_75t_R 40}
}
set cts_scan_hold_guard  10
set cts_scan_hold_rounds 4

# detailed routing
# The filler placer fills a gap with cells of its neighbours' threshold voltage,
# so every flavour needs fill and decap cells of its own.
set filler_cells {DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL
                  FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# routed timing repair
# An end that holds by less than the margin is repaired too, so that a small
# difference between the flow's extraction and sign-off's cannot make it miss.
set eco_rounds      2
set eco_hold_margin 3
