name,figure,value
olf,bench_cycles,81755
olf,bench_cycles_per_mb,124.79
olf,cell_area_um2,11724.3
olf,core_area_um2,58525.3
olf,die_area_um2,60634.1
olf,excepted_endpoints,1250
olf,exceptions,16
olf,hold_slack_ns,0.003901
olf,max_delays_ns,0.943
olf,period_ns,0.943
olf,power_mw,76.1517
olf,setup_slack_ns,0.066414
olf,synth_cells,54399
olf,timed_endpoints,93805
olf,wire_length_um,991652
