name,figure,value
olbia_spe,bench_tile_cycles,612
olbia_spe,cell_area_um2,10813.3
olbia_spe,core_area_um2,31418.2
olbia_spe,die_area_um2,32210.1
olbia_spe,excepted_endpoints,146
olbia_spe,exceptions,13
olbia_spe,hold_slack_ns,0.001156
olbia_spe,max_delays_ns,0.9375
olbia_spe,period_ns,0.9375
olbia_spe,power_mw,73.7864
olbia_spe,setup_slack_ns,0.004074
olbia_spe,synth_cells,78451
olbia_spe,timed_endpoints,39790
olbia_spe,wire_length_um,575059
