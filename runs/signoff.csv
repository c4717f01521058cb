name,figure,value
shandur_vid,bench_latency_cycles,12
shandur_vid,bench_samples_per_cycle,1
shandur_vid,cell_area_um2,611418
shandur_vid,core_area_um2,3.45373e+06
shandur_vid,die_area_um2,3.60135e+06
shandur_vid,excepted_endpoints,6816
shandur_vid,exceptions,16
shandur_vid,hold_slack_ns,-0.187291
shandur_vid,max_delays_ns,35.86
shandur_vid,period_ns,8.62
shandur_vid,power_mw,32.7355
shandur_vid,setup_slack_ns,-2.7734
shandur_vid,synth_cells,38643
shandur_vid,timed_endpoints,22470
shandur_vid,wire_length_um,2.94684e+06
