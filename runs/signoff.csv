name,figure,value
cuckoo_dpc,bench_cycles,44848
cuckoo_dpc,bench_latency_clocks,16
cuckoo_dpc,bench_pixels_per_clock,4
cuckoo_dpc,cell_area_um2,503201
cuckoo_dpc,core_area_um2,4.09928e+06
cuckoo_dpc,die_area_um2,4.19006e+06
cuckoo_dpc,excepted_endpoints,4874
cuckoo_dpc,exceptions,16
cuckoo_dpc,hold_slack_ns,0.04321
cuckoo_dpc,max_delays_ns,12.35
cuckoo_dpc,period_ns,12.35
cuckoo_dpc,power_mw,152.923
cuckoo_dpc,setup_slack_ns,0.206477
cuckoo_dpc,synth_cells,38040
cuckoo_dpc,timed_endpoints,42531
cuckoo_dpc,wire_length_um,3.48162e+06
