name,figure,value
shandur_vid,bench_latency_cycles,12
shandur_vid,bench_samples_per_cycle,1
shandur_vid,cell_area_um2,643504
shandur_vid,core_area_um2,3.16549e+06
shandur_vid,die_area_um2,3.30727e+06
shandur_vid,excepted_endpoints,12297
shandur_vid,exceptions,17
shandur_vid,hold_slack_ns,0.025322
shandur_vid,max_delays_ns,65.86
shandur_vid,period_ns,8.62
shandur_vid,power_mw,33.7754
shandur_vid,setup_slack_ns,0.045201
shandur_vid,synth_cells,38851
shandur_vid,timed_endpoints,25620
shandur_vid,wire_length_um,2.97472e+06
shandur_vid-eco,bench_latency_cycles,12
shandur_vid-eco,bench_samples_per_cycle,1
shandur_vid-eco,cell_area_um2,647001
shandur_vid-eco,core_area_um2,3.16549e+06
shandur_vid-eco,die_area_um2,3.30727e+06
shandur_vid-eco,eco_cells_pct,1.54179
shandur_vid-eco,excepted_endpoints,12453
shandur_vid-eco,exceptions,17
shandur_vid-eco,hold_slack_ns,0.021874
shandur_vid-eco,max_delays_ns,65.86
shandur_vid-eco,period_ns,8.62
shandur_vid-eco,power_mw,33.9827
shandur_vid-eco,setup_slack_ns,0.008939
shandur_vid-eco,synth_cells,39329
shandur_vid-eco,timed_endpoints,25728
shandur_vid-eco,wire_length_um,3.06434e+06
