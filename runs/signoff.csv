name,figure,value
trough_msk,bench_key_latency,5
trough_msk,bench_line_cycles,305
trough_msk,cell_area_um2,1.10608e+06
trough_msk,core_area_um2,3.55432e+06
trough_msk,die_area_um2,3.63824e+06
trough_msk,excepted_endpoints,7868
trough_msk,exceptions,44
trough_msk,hold_slack_ns,0.069178
trough_msk,max_delays_ns,40.986
trough_msk,period_ns,7.518
trough_msk,power_mw,14.3201
trough_msk,setup_slack_ns,0.935254
trough_msk,synth_cells,53421
trough_msk,timed_endpoints,47181
trough_msk,wire_length_um,3.05395e+06
