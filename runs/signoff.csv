name,figure,value
gunsan_fec,bench_latency_cycles,256
gunsan_fec,bench_throughput_mbps,11521.2
gunsan_fec,cell_area_um2,12077.6
gunsan_fec,core_area_um2,29349.5
gunsan_fec,die_area_um2,30936.5
gunsan_fec,excepted_endpoints,7668
gunsan_fec,exceptions,12
gunsan_fec,hold_slack_ns,0.007627
gunsan_fec,max_delays_ns,6.111
gunsan_fec,period_ns,1.111
gunsan_fec,power_mw,48.1611
gunsan_fec,setup_slack_ns,0.031531
gunsan_fec,synth_cells,77580
gunsan_fec,timed_endpoints,42359
gunsan_fec,wire_length_um,454027
