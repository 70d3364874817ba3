name,figure,value
barwing_xtp,bench_cycles,22603
barwing_xtp,bench_samples_per_cycle,12
barwing_xtp,cell_area_um2,12547.5
barwing_xtp,cells_power_mw,30.4149
barwing_xtp,core_area_um2,52671.7
barwing_xtp,die_area_um2,54730.4
barwing_xtp,excepted_endpoints,4016
barwing_xtp,exceptions,10
barwing_xtp,hold_slack_ns,0.008053
barwing_xtp,max_delays_ns,1
barwing_xtp,period_ns,1
barwing_xtp,power_mw,104.509
barwing_xtp,setup_slack_ns,0.015382
barwing_xtp,synth_cells,82466
barwing_xtp,timed_endpoints,56011
barwing_xtp,wire_length_um,551088
barwing_xtp-mask,bench_cycles,22603
barwing_xtp-mask,bench_samples_per_cycle,12
barwing_xtp-mask,cell_area_um2,12547.5
barwing_xtp-mask,cells_power_mw,30.4222
barwing_xtp-mask,core_area_um2,52671.7
barwing_xtp-mask,die_area_um2,54730.4
barwing_xtp-mask,excepted_endpoints,4022
barwing_xtp-mask,exceptions,10
barwing_xtp-mask,hold_slack_ns,0.008004
barwing_xtp-mask,max_delays_ns,1
barwing_xtp-mask,period_ns,1
barwing_xtp-mask,power_mw,104.517
barwing_xtp-mask,setup_slack_ns,0.015202
barwing_xtp-mask,synth_cells,82336
barwing_xtp-mask,timed_endpoints,56025
barwing_xtp-mask,wire_length_um,552946
