name,figure,value
abf,bench_lanes,2
abf,bench_snapshot_cycles,1647
abf,cell_area_um2,1.06013e+06
abf,core_area_um2,2.72565e+07
abf,die_area_um2,2.73739e+07
abf,excepted_endpoints,3818
abf,exceptions,12
abf,hold_slack_ns,0.010713
abf,max_delays_ns,58.68
abf,period_ns,8.68
abf,power_mw,367.436
abf,setup_slack_ns,0.491938
abf,snapshot_budget,3047
abf,synth_cells,30410
abf,timed_endpoints,39946
abf,wire_length_um,5.26636e+06
abf_engine,bench_lanes,2
abf_engine,bench_snapshot_cycles,1647
abf_engine,cell_area_um2,1.5512e+06
abf_engine,core_area_um2,3.77653e+06
abf_engine,die_area_um2,3.81063e+06
abf_engine,excepted_endpoints,1664
abf_engine,exceptions,6
abf_engine,hold_slack_ns,0.047323
abf_engine,max_delays_ns,8.68
abf_engine,period_ns,8.68
abf_engine,power_mw,74.9808
abf_engine,setup_slack_ns,0.37946
abf_engine,synth_cells,84527
abf_engine,timed_endpoints,40735
abf_engine,wire_length_um,3.84879e+06
