# Top settings

# Libraries
# The lane's views come from its own layout, beside this level's folder, one
# Liberty file a corner.
set lane_dir [file dirname $build_dir]/hsr_lane
set macro_views [list \
    $platform_dir/lef/fakeregfile_128x64.lef $platform_dir/lib/NLDM/fakeregfile_128x64.lib \
    $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lib/NLDM/fakeram7_64x256.lib \
    $lane_dir/hsr_lane.lef $lane_dir/hsr_lane_{corner}.lib]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4* DFFASRHQN*}

# Floorplan
# Two rows of lanes with the central channel between them set the die's
# height, and the die is 1.5 times as wide. Lanes sit on a grid that keeps
# their M4 pins on the top's tracks.
set aspect_ratio 1.5
set core_margin {1.728 2.16}
set outline_grid {1.728 2.16}
set lane_instances {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
set lane_channel 8.64

# Strips north and south of the lane rows. They make the die taller, and at
# 1.5 to 1 three times as much wider, all of it in the spine: with the
# eight-beat ring the spine's logic grew by a quarter and its densest column
# no longer routed (2,496 violations), so the strips give it that much more
# area back.
set lane_row_offset 8.64

# Lanes by row and column from west to east, outer lanes at the die's edges
set lane_rows {
    north {u_lane0 u_lane1 u_lane2 u_lane3}
    south {u_lane4 u_lane5 u_lane6 u_lane7}
}

# Memories in the spine. Banks stand in two columns above the visibility
# buffers, in lane order from north, each column's pins facing its lanes. The
# buffers stand side by side at the south end, pins facing the column between
# them.
set bank_columns {
    west {u_bank0 u_bank1 u_bank4 u_bank5}
    east {u_bank2 u_bank3 u_bank6 u_bank7}
}
set buffers {west u_vis0 east u_vis1}
set bank_lane_gap 12.96
set bank_spacing 8.64
set buffer_lane_gap 8.64
set buffer_south_space 4.32
set buffer_bank_gap 6.48

# Keep-outs
# A hard halo round every memory, and a sparse zone before its pin edge with
# room for hold buffers. Channels between lanes carry wires only.
set memory_halo 1.08
set pin_zone_depth 6.48
set pin_zone_density 40
set pin_keepout_layer M5
set pin_keepout_width 0.1
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_sites 20
set tap_halo 1.08

# Pins by edge, on the spine's width north and south and on the central
# channel west and east
set pin_groups {
    top    {spn_* clk rst_n}
    bottom {res_*}
    left   {s_axi_* aclk aresetn}
    right  {scan_in* scan_out* scan_en test_mode}
}
set vertical_pin_layers {M5 M7}
set horizontal_pin_layers {M4 M6}

set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
# M1 and M2 rails under the spine's cells, M5 straps under the M7 straps and
# M6 straps across them, and M7 straps over everything, meshed on M8 and M9,
# which carries the supply pins. Lanes join at their M6 pins and memories at
# their M4 pins.
#
# The kit's via rule from M5 to M6 gives a minimum-width M5 a single cut, so
# stacks from the rails straight to M7 each hung on one V5 cut (run r08). The
# rails now stop at M5 straps as wide as the M7 straps allow under M5's width
# limit of 480 nm, and M5 reaches M7 through M6 straps of the kit's wide power
# width, with an array at every crossing (run r13: VSS drop 1.76% against
# 2.16% without them).
set supply_pin_layers M9
set rail_layers {M1 M2}
set rail_width 0.018
set core_straps {
    M5 {-width 0.408 -spacing 0.264 -pitch 10.8 -offset 2.768}
    M6 {-width 0.288 -spacing 0.192 -pitch 10.8 -offset 1.08}
    M7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7}
    M8 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 10.8}
    M9 {-width 1.6 -spacing 1.0 -pitch 10.8 -offset 10.8}
}
# Every via stack keeps its cuts 78 nm apart, since the default arrays put V6
# cuts 34 nm apart against the deck's 45 nm (49,485 V6.S.1-2-3 markers in run
# r06's sign-off).
set core_connects {M1 M2 {} M2 M5 0.078 M5 M6 {} M6 M7 0.078 M7 M8 {} M8 M9 0.114}
# A bank is 8.4 um wide, so the core's M7 straps cross it once a net at most,
# and its VSS drop was 2.24% against the top's 2% (run r04). Over the
# memories, M7 straps stand four times as dense.
set macro_grids {
    lanes hsr_lane 0 {} {M6 M7 0.078}
    memories {fakeregfile_128x64 fakeram7_64x256} 0
        {M7 {-width 0.544 -spacing 0.128 -pitch 2.7 -offset 0.4}}
        {M4 M7 0.078 M7 M8 {}}
}

# Supply bumps
# With M8 and M9 straps every 43.2 um the drop was 6% on VDD and 10% on VSS,
# the worst at the banks. Straps every 10.8 um, which carry no signal, and
# bumps on the crossings of their own net's straps brought it to about 2%.
set bump_layer M9
set bump_row_layer M8
set bump_pitch 43.2
set bump_margin 10.8
set bump_pad 16.0

# Scan
set scan_enable_port scan_en
set scan_clocks {clk {32 33 34 35} aclk {36}}
set scan_row_height 2.16
set scan_no_end {u_core_reset.* u_axi_reset.*}
# The lanes' chains pass a plain register at each of their scan pins.
set scan_stage_flops {lane_scan_in* scan_out*}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
# Registers placed beside their ports after global placement
set pin_registers {lane_scan_in* scan_out*}
set place_density 0.55

# Clock tree
# Memory clock pins are detached for the tree, and each memory then gets a
# buffer of its own fed from above the nearest register leaf. The lanes stay
# on the tree, which balances their pins against the insertion delay in their
# timing views. aclk is delayed at its root to clk's mean register latency.
set port_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 25
set cts_detached_masters {fakeregfile_128x64 fakeram7_64x256}
set cts_detached_pins {clk wclk rclk}
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_balanced_clocks {aclk clk}
set cts_delay_buffer BUFx4_ASAP7_75t_L

# Repair
# Memory inputs need about 50 ps of hold at every corner, so hold repair
# may add up to a few buffers an input in the sparse zones before their pins.
# Hold is repaired once, on global routes, where the clock tree's arrivals
# are near their routed values. Repaired after the tree as well, on placed
# wires, it padded 5,465 ends that the routes then left with 30 to 90 ps to
# spare, and the 12 ps margin padded every end below it (11,703 hold buffers
# in run r08, for a routed hold slack of 12.1 ps against 11.5 at sign-off).
# A margin of 6 ps covers the 1.6 ps by which flat timing read hold worse
# than the routed stage in that run. Hold repair on global routes sees the
# memories with the slow corner's derates, as repair after routing does (see
# Detailed route): with the fast corner's, run r12 left 32 ps of hold misses
# at the memories for routing's repair, whose new buffers then left shorts.
set setup_margin 10
set hold_margin 6
set hold_buffer_percent 20
set cts_hold_repair 0
# Cures of crosstalk are left out, since no limit asks for them.
set noise_repair 0

# Global route
# Wires crossing the memory columns and the lanes have M6 and M7 alone, and
# these layers hold few pins, so they keep more of their tracks. M3 and M4
# lose tracks at every M7 strap to the supply vias from the rails, which the
# router already counts as blocked, so they are eased less. M6 keeps a tenth
# in hand: with none, the result words crossing the west bank column left
# 40 shorts on M6 over the banks' pin edge in run r12, among the supply vias
# that join the banks' M4 pins to M7.
set routing_adjustments {M2 0.25 M3-M4 0.15 M5 0 M6 0.1 M7 0}

# Detailed route
# Repair after routing sees the memories with the slow corner's derates,
# which pads their inputs at FF by up to 25 ps more than sign-off asks.
set routed_repair 1

# ECO
# The routed database gets one more round of repair on extracted wires, for
# the slew misses and the setup endpoint that routing left in run r07.
set routed_stage 9_eco
set eco_slew_limit 288
set eco_cell_delay 60

# Functional ECO on the released database
# New and changed registers meet hold at FF by the recovery stage's margin.
set eco_hold_margin 7
set eco_hold_buffer BUFx2_ASAP7_75t_R
# Start nets that reach new cells further than this (um) get a buffer for
# the new branch.
set eco_branch_distance 10
set eco_branch_buffer BUFx4_ASAP7_75t_R
# New flip-flops within this distance (um) share a leaf buffer, up to the
# group size.
set eco_clock_buffer BUFx4_ASAP7_75t_L
set eco_clock_group_distance 20
set eco_clock_group_size 8

# Finish
set filler_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Leakage recovery
set recover_setup_margin 10
set recover_hold_margin 7
set recover_slew_limit $eco_slew_limit
set recover_batches {2000 200 20 1}

# Revision 3
# Revision 3 is laid out in a folder of its own with the respin's stages, and
# the settings in which it differs from this file are in hsr_respin.tcl.
if {[file tail $build_dir] eq "hsr_rev3"} {
    source [file join [file dirname [info script]] hsr_respin.tcl]
}
