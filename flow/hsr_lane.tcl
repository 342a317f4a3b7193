# Resolve lane settings

# Libraries
set macro_views {}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_SL DFFHQx4* DFFASRHQN*}

# Floorplan
# The core is sized from the synthesized cell area. Its width over height is
# that of the lane's slot in the top floorplan (58 x 118 um in the plan), where
# two lane rows and the central channel fill the die's height.
set utilization 0.54
set aspect_ratio [expr {58.0 / 118.0}]

# The outline that these gave at RTL freeze (3,887 um2 synthesized). A later
# change of the RTL keeps it, since the top's floorplan and the lane's pins
# follow from it.
set frozen_outline {60.48 125.28}
set core_margin {0.864 1.08}
set outline_grid {1.728 2.16}

# Every signal pin sits on the east edge, which faces the spine. Groups run
# from north to south: hand-off from the crossbar, the bank, test and clock,
# then results toward the collector at the spine's south end.
set pin_edge right
set pin_layer M4
set pin_order {
    tile_valid tile_ready tile_half tile_clear_depth* tile_block_row* tile_row_count*
    bank_read_enable bank_read_address* bank_read_data* half_read_done half_read_half
    clk rst_n scan_en test_mode scan_in* scan_out* extra_pass idle
    word_valid word_ready word_half word_index* word_data*
}
set pin_end_space 1.0

# Bands of M6 kept free for the top's feeders over the lane, a third of the
# tracks. The supply straps on M6 lie between the bands.
set feeder_layer M6
set feeder_period 8.64
set feeder_band 2.88
set feeder_offset 4.32

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_sites 20
set tap_halo 0

set signal_layers M2-M6
set clock_layers M4-M6

# Power grid
# M6 straps repeat with the feeder bands and sit between them. Their offset
# counts from the core's lower edge. M5 straps every 2.16 um keep the M1 rails
# short: at twice that pitch the drop estimate at SS was 1.9%, here 1.0%.
set supply_pin_layers M6
# Rails on M2 over those on M1, as in the kit's own grid. Vias from M1 rails
# straight to M5 stood within 30 nm, corner to corner, of the router's V1s
# (V1.S.3).
set rail_layers {M1 M2}
set rail_width 0.018
set core_straps {
    M5 {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08}
    M6 {-width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.44}
}
set core_connects {M1 M2 {} M2 M5 {} M5 M6 {}}
set macro_grids {}

# Scan
set scan_enable_port scan_en
set scan_clocks {clk {0 1 2 3}}
set scan_row_height 2.16
set scan_no_end {}
set scan_stage_flops {}
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_R

# Placement
# Registers placed beside their ports after global placement
set pin_registers {}
set place_density 0.62

# Clock tree
set port_buffer BUFx2_ASAP7_75t_R
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 25
set cts_detached_masters {}
set cts_detached_pins {}
set cts_macro_buffer BUFx8_ASAP7_75t_L
set cts_balanced_clocks {}
set cts_delay_buffer BUFx4_ASAP7_75t_L

# Repair
# Hold is repaired at FF with margin for the few ps that flat timing at the
# top reads worse inside the lane than the lane alone.
set setup_margin 10
set hold_margin 12
set hold_buffer_percent 20
set cts_hold_repair 1
set noise_repair 1

# Global route
# M5 and M6 hold no cell pins, so they keep more of their tracks.
set routing_adjustments {M2-M4 0.25 M5-M6 0.1}

# Detailed route
set routed_repair 1
set routed_stage 8_route

# Finish
set filler_cells {
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}

# Leakage recovery
# Slews stay 10% under the kit's 320 ps limit, as in the top's ECO, since
# sign-off's extraction read slews up to 7% higher. Each pass retries the
# cells left by the one before, in smaller batches.
set recover_setup_margin 10
set recover_hold_margin 7
set recover_slew_limit 288
set recover_batches {1000 100 10 1}
