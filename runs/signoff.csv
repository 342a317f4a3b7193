name,figure,value
hsr,bench_tile_cycles,128
hsr,bench_tile_cycles_four_heavy,128
hsr,bench_tile_cycles_one_heavy,128
hsr,bench_tile_cycles_two_spans,128
hsr,cell_area_um2,6032.17
hsr,core_area_um2,115617
hsr,die_area_um2,118394
hsr,excepted_endpoints,442
hsr,exceptions,10
hsr,hold_slack_ns,0.007563
hsr,max_delays_ns,2.829
hsr,multicycles,3
hsr,period_ns,0.943
hsr,power_mw,125.718
hsr,setup_slack_ns,0.015266
hsr,synth_cells,25993
hsr,timed_endpoints,31850
hsr,wire_length_um,916427
hsr_lane,bench_tile_cycles,128
hsr_lane,bench_tile_cycles_four_heavy,128
hsr_lane,bench_tile_cycles_one_heavy,128
hsr_lane,bench_tile_cycles_two_spans,128
hsr_lane,cell_area_um2,4739.94
hsr_lane,core_area_um2,7233.55
hsr_lane,die_area_um2,7576.93
hsr_lane,excepted_endpoints,0
hsr_lane,exceptions,4
hsr_lane,hold_slack_ns,0.011467
hsr_lane,period_ns,0.943
hsr_lane,power_mw,5.51464
hsr_lane,setup_slack_ns,0.015722
hsr_lane,synth_cells,26121
hsr_lane,timed_endpoints,25356
hsr_lane,wire_length_um,132701
hsr_respin,bench_tile_cycles,128
hsr_respin,bench_tile_cycles_four_heavy,128
hsr_respin,bench_tile_cycles_one_heavy,128
hsr_respin,bench_tile_cycles_two_spans,128
hsr_respin,cell_area_um2,5596.87
hsr_respin,core_area_um2,115617
hsr_respin,die_area_um2,118394
hsr_respin,excepted_endpoints,442
hsr_respin,exceptions,10
hsr_respin,hold_slack_ns,0.001105
hsr_respin,max_delays_ns,2.829
hsr_respin,multicycles,3
hsr_respin,period_ns,0.943
hsr_respin,power_mw,125.055
hsr_respin,setup_slack_ns,0.020732
hsr_respin,synth_cells,26062
hsr_respin,timed_endpoints,31998
hsr_respin,wire_length_um,904792
hsr_rev2,bench_tile_cycles,128
hsr_rev2,bench_tile_cycles_four_heavy,128
hsr_rev2,bench_tile_cycles_one_heavy,128
hsr_rev2,bench_tile_cycles_two_spans,128
hsr_rev2,cell_area_um2,6052.38
hsr_rev2,core_area_um2,115617
hsr_rev2,die_area_um2,118394
hsr_rev2,excepted_endpoints,442
hsr_rev2,exceptions,10
hsr_rev2,hold_slack_ns,0.007566
hsr_rev2,max_delays_ns,2.829
hsr_rev2,multicycles,3
hsr_rev2,period_ns,0.943
hsr_rev2,power_mw,125.764
hsr_rev2,setup_slack_ns,0.014846
hsr_rev2,synth_cells,26062
hsr_rev2,timed_endpoints,31946
hsr_rev2,wire_length_um,919695
hsr_rev3,bench_tile_cycles,128
hsr_rev3,bench_tile_cycles_four_heavy,128
hsr_rev3,bench_tile_cycles_one_heavy,128
hsr_rev3,bench_tile_cycles_two_spans,128
hsr_rev3,cell_area_um2,5598.63
hsr_rev3,core_area_um2,115617
hsr_rev3,die_area_um2,118394
hsr_rev3,excepted_endpoints,442
hsr_rev3,exceptions,10
hsr_rev3,hold_slack_ns,0.003138
hsr_rev3,max_delays_ns,2.829
hsr_rev3,multicycles,3
hsr_rev3,period_ns,0.943
hsr_rev3,power_mw,125.413
hsr_rev3,setup_slack_ns,0.016437
hsr_rev3,synth_cells,26071
hsr_rev3,timed_endpoints,32010
hsr_rev3,wire_length_um,917682
