# Respin stages of the top, on which revision 3 is laid out: settings that
# differ from hsr.tcl

# Libraries
# The kit's hold buffers (HB1xp67 to HB4xp67) are freed from the ban on
# fractional drives. An HB4xp67 gives about five times the delay of a BUFx2
# at FF in 1.4 times its area, so a path needs fewer cells of padding: on
# run r18's global routes 2,934 hold cells of 239 um2, against 9,773 of
# 806 um2 with BUFx2 and BUFx4 alone.
set dont_use {
    *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* MAJIxp*_ASAP7* NAND*xp*_ASAP7*
    NOR*xp*_ASAP7* O*xp*_ASAP7* XNOR*xp*_ASAP7* XOR*xp*_ASAP7* *_SL DFFHQx4* DFFASRHQN*
}

# Spare cells
# Groups of spare cells where the top's logic stands, for changes in metal
# alone. One group for every 1% share of the synthesized cells, each group a
# tie-low cell that holds every input of the group and the kinds that a
# metal-only change needs. The kit has no two-input multiplexer in the
# allowed set, so AO22 with the group's inverters serves as one. The spare
# flip-flop takes the most common clock of its area and joins that clock's
# scan chains, so every spare flop is shifted before it is used.
set spare_prefix spare_
set spare_share 0.01
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_group_cells {
    INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
}
set spare_default_clock clk

# Floorplan
# Pins stand where revision 1's floorplan places them, as in every release.
# The pin placer follows the netlist, which revision 2 changed, and moved 562
# pins (run r18).
set reference_pins [file dirname $build_dir]/hsr/5_scan_stitch.def

# Repair
# Hold repair pads each end to the margin and no further (global route and
# detailed route), so the margin has to cover the recovery stage's bound of
# 7 ps at FF. With 6 ps, the routed hold of run r22's first try was +6.2 ps
# and the recovery stage stopped at +6.17.
set hold_margin 8

# Clock tree
# The synchronizers' reset and set pins on the reset ports, padded for
# removal in shift mode (flow/reset_removal.tcl). Run r18's sign-off read
# -28 ps at u_core_reset.u_first with none.
set removal_pins {
    u_core_reset.u_first/RESETN u_core_reset.u_second/SETN u_axi_reset.u_first/RESETN u_axi_reset.u_second/SETN
}
set removal_margin 15
set removal_buffer HB4xp67_ASAP7_75t_R
set removal_buffers_max 4
