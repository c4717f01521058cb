name,figure,value
shandur_vid,bench_latency_cycles,12
shandur_vid,bench_samples_per_cycle,1
shandur_vid,cell_area_um2,642920
shandur_vid,core_area_um2,3.16549e+06
shandur_vid,die_area_um2,3.30727e+06
shandur_vid,excepted_endpoints,1296
shandur_vid,exceptions,15
shandur_vid,hold_slack_ns,0.04895
shandur_vid,max_delays_ns,25.86
shandur_vid,period_ns,8.62
shandur_vid,power_mw,33.7612
shandur_vid,setup_slack_ns,-0.169492
shandur_vid,synth_cells,38851
shandur_vid,timed_endpoints,19895
shandur_vid,wire_length_um,2.97507e+06
shandur_vid-eco,bench_latency_cycles,12
shandur_vid-eco,bench_samples_per_cycle,1
shandur_vid-eco,cell_area_um2,647806
shandur_vid-eco,core_area_um2,3.16549e+06
shandur_vid-eco,die_area_um2,3.30727e+06
shandur_vid-eco,eco_cells_pct,1.5741
shandur_vid-eco,excepted_endpoints,1344
shandur_vid-eco,exceptions,15
shandur_vid-eco,hold_slack_ns,0.045485
shandur_vid-eco,max_delays_ns,25.86
shandur_vid-eco,period_ns,8.62
shandur_vid-eco,power_mw,33.8994
shandur_vid-eco,setup_slack_ns,-1.17701
shandur_vid-eco,synth_cells,39164
shandur_vid-eco,timed_endpoints,19970
shandur_vid-eco,wire_length_um,2.95948e+06
