name,figure,value
chenille,bench_bist_cycles,5134
chenille,bench_cycles,1.05205e+06
chenille,bench_probe_cycles,92
chenille,cell_area_um2,1.28574e+06
chenille,core_area_um2,4.48084e+06
chenille,die_area_um2,8.43322e+06
chenille,excepted_endpoints,13448
chenille,exceptions,27
chenille,hold_slack_ns,0.03032
chenille,max_delays_ns,48.333
chenille,multicycles,10
chenille,period_ns,8.333
chenille,power_mw,79.6299
chenille,setup_slack_ns,0.150011
chenille,synth_cells,130312
chenille,timed_endpoints,88402
chenille,wire_length_um,4.91758e+06
