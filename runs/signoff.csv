name,figure,value
olf,bench_cycles,38791
olf,bench_cycles_per_mb,113.71
olf,cell_area_um2,11460.9
olf,core_area_um2,58525.3
olf,die_area_um2,60634.1
olf,excepted_endpoints,1290
olf,exceptions,16
olf,hold_slack_ns,0.008059
olf,max_delays_ns,0.943
olf,period_ns,0.943
olf,power_mw,74.4253
olf,setup_slack_ns,0.056134
olf,synth_cells,54451
olf,timed_endpoints,93663
olf,wire_length_um,1.01596e+06
