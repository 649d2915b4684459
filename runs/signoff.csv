name,figure,value
olf,bench_cycles,30244
olf,bench_cycles_per_mb,96.16
olf,cell_area_um2,14976.2
olf,core_area_um2,61702.6
olf,die_area_um2,63867.4
olf,excepted_endpoints,1132
olf,exceptions,16
olf,hold_slack_ns,-0.01763
olf,max_delays_ns,0.943
olf,period_ns,0.943
olf,power_mw,68.5514
olf,setup_slack_ns,-0.199168
olf,synth_cells,72598
olf,timed_endpoints,89278
olf,wire_length_um,1.86725e+06
