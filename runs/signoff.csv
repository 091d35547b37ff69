name,figure,value
fde_lane,bench_latency_cycles,681.3
fde_lane,bench_sustained_msps,880.28
fde_lane,cell_area_um2,7445.98
fde_lane,core_area_um2,17508.9
fde_lane,die_area_um2,18855.6
fde_lane,excepted_endpoints,7308
fde_lane,exceptions,34
fde_lane,hold_slack_ns,-0.011264
fde_lane,max_delays_ns,2.13956
fde_lane,period_ns,0.941
fde_lane,power_mw,82.6762
fde_lane,setup_slack_ns,0.008812
fde_lane,synth_cells,48468
fde_lane,timed_endpoints,22536
fde_lane,wire_length_um,227390
fde_top,bench_latency_cycles,681.3
fde_top,bench_sustained_msps,880.28
fde_top,cell_area_um2,3765.07
fde_top,core_area_um2,209866
fde_top,die_area_um2,211104
fde_top,excepted_endpoints,4485
fde_top,exceptions,15
fde_top,hold_slack_ns,0.000108
fde_top,max_delays_ns,10.941
fde_top,period_ns,0.941
fde_top,power_mw,725.633
fde_top,setup_slack_ns,0.016024
fde_top,synth_cells,19682
fde_top,timed_endpoints,17967
fde_top,wire_length_um,325656
