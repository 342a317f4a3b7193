# laypnr: hold repair on global routes that pads each end to the margin and
# keeps nothing in hand at the ends that meet it
repair_timing -hold -hold_margin $::hold_margin -max_buffer_percent $::hold_buffer_percent \
    -hold_missed_only
