name,figure,value
mdet,bench_cycles,6070
mdet,bench_lanes,2
mdet,bench_latency_cycles,61
mdet,bench_re_pass_cycles_x100,800
mdet,cell_area_um2,22813.6
mdet,core_area_um2,79491.4
mdet,die_area_um2,80748.3
mdet,excepted_endpoints,408
mdet,exceptions,7
mdet,hold_slack_ns,-0.040757
mdet,max_delays_ns,0.943
mdet,period_ns,0.943
mdet,power_mw,129.532
mdet,re_pass_throughput,1
mdet,setup_slack_ns,-0.240801
mdet,synth_cells,159793
mdet,timed_endpoints,86631
mdet,wire_length_um,1.2289e+06
