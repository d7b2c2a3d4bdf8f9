name,figure,value
cht,bench_cycles,3472
cht,bench_latency_max_cycles,22
cht,bench_latency_min_cycles,22
cht,bench_phase_error_mdeg,88
cht,bench_tracked_bins,64
cht,bench_update_interval_cycles,4
cht,cell_area_um2,8809.51
cht,core_area_um2,19644
cht,die_area_um2,20873.6
cht,excepted_endpoints,484
cht,exceptions,14
cht,hold_slack_ns,0.012855
cht,latency_spread_cycles,0
cht,max_delays_ns,1.136
cht,period_ns,1.136
cht,power_mw,48.1875
cht,setup_slack_ns,0.036758
cht,synth_cells,52258
cht,timed_endpoints,38184
cht,update_slot_product,256
cht,wire_length_um,313043
cht_eco1,bench_cycles,3472
cht_eco1,bench_latency_max_cycles,22
cht_eco1,bench_latency_min_cycles,22
cht_eco1,bench_phase_error_mdeg,88
cht_eco1,bench_tracked_bins,64
cht_eco1,bench_update_interval_cycles,4
cht_eco1,cell_area_um2,9082.13
cht_eco1,core_area_um2,19644
cht_eco1,die_area_um2,20873.6
cht_eco1,excepted_endpoints,484
cht_eco1,exceptions,14
cht_eco1,hold_slack_ns,0.012507
cht_eco1,latency_spread_cycles,0
cht_eco1,max_delays_ns,1.136
cht_eco1,period_ns,1.136
cht_eco1,power_mw,48.3682
cht_eco1,setup_slack_ns,0.027458
cht_eco1,synth_cells,51904
cht_eco1,timed_endpoints,38144
cht_eco1,update_slot_product,256
cht_eco1,wire_length_um,322790
cht_eco2,bench_cycles,3472
cht_eco2,bench_latency_max_cycles,22
cht_eco2,bench_latency_min_cycles,22
cht_eco2,bench_phase_error_mdeg,88
cht_eco2,bench_tracked_bins,64
cht_eco2,bench_update_interval_cycles,4
cht_eco2,cell_area_um2,9199.53
cht_eco2,core_area_um2,19644
cht_eco2,die_area_um2,20873.6
cht_eco2,excepted_endpoints,484
cht_eco2,exceptions,14
cht_eco2,hold_slack_ns,0.012507
cht_eco2,latency_spread_cycles,0
cht_eco2,max_delays_ns,1.136
cht_eco2,period_ns,1.136
cht_eco2,power_mw,48.3691
cht_eco2,setup_slack_ns,0.027456
cht_eco2,synth_cells,51904
cht_eco2,timed_endpoints,38144
cht_eco2,update_slot_product,256
cht_eco2,wire_length_um,323849
cht_eco3,bench_cycles,3472
cht_eco3,bench_latency_max_cycles,22
cht_eco3,bench_latency_min_cycles,22
cht_eco3,bench_phase_error_mdeg,88
cht_eco3,bench_tracked_bins,64
cht_eco3,bench_update_interval_cycles,4
cht_eco3,cell_area_um2,9199.53
cht_eco3,core_area_um2,19644
cht_eco3,die_area_um2,20873.6
cht_eco3,excepted_endpoints,484
cht_eco3,exceptions,14
cht_eco3,hold_slack_ns,0.011636
cht_eco3,latency_spread_cycles,0
cht_eco3,max_delays_ns,1.136
cht_eco3,period_ns,1.136
cht_eco3,power_mw,48.3804
cht_eco3,setup_slack_ns,0.027456
cht_eco3,synth_cells,52124
cht_eco3,timed_endpoints,38156
cht_eco3,update_slot_product,256
cht_eco3,wire_length_um,324948
