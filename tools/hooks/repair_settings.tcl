# laypnr: its repairs also buffer nets against crosstalk from switching
# neighbours (RSZ-9972, RSZ-9976), which no limit of the design asks for. At
# the top that put about 10,000 buffers on the nets over and into the lanes
# at global route (run r08). A level with noise_repair 0 turns those cures
# off; the setting is kept in the database for the later stages.
if {[info exists ::noise_repair] && !$::noise_repair} {
    set_signoff_parts -noise_cures 0
    puts "repair settings: cures of crosstalk off"
}
