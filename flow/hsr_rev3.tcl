# Revision 3 (release 1.3): settings of its metal-only change

# Routing of the changed nets
# M2 and M3 alone, with the vias up from the cells' M1 pins, so that every
# mask from V3 up is the release's.
set spare_eco_layers M2-M3

# A net of the start that gains a pin keeps its wire, and the new pin's
# branch starts from the wire of these layers nearest it.
set spare_eco_tap_layers {M2 M3}

# Slew limit of the pins that the change touches, at SS. The ECO reads the
# parasitics that sign-off reads (flow/rcx_extract.tcl), so the margin under
# the kit's 320 ps covers only the two timers' own readings, not the router's
# extraction, which the top's limit of 288 ps allows for.
set spare_eco_slew_limit 304
