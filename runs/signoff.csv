name,figure,value
olf,bench_cycles,81755
olf,bench_cycles_per_mb,124.79
olf,cell_area_um2,11419.4
olf,core_area_um2,58525.3
olf,die_area_um2,60634.1
olf,excepted_endpoints,1250
olf,exceptions,16
olf,hold_slack_ns,0.007835
olf,max_delays_ns,0.943
olf,period_ns,0.943
olf,power_mw,74.0642
olf,setup_slack_ns,0.053923
olf,synth_cells,54399
olf,timed_endpoints,93547
olf,wire_length_um,997884
