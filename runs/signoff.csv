name,figure,value
trough_msk,bench_key_latency,5
trough_msk,bench_line_cycles,305
trough_msk,cell_area_um2,1.10608e+06
trough_msk,core_area_um2,3.55432e+06
trough_msk,die_area_um2,3.63824e+06
trough_msk,excepted_endpoints,7864
trough_msk,exceptions,44
trough_msk,hold_slack_ns,0.069178
trough_msk,max_delays_ns,40.986
trough_msk,period_ns,7.518
trough_msk,power_mw,14.3201
trough_msk,setup_slack_ns,0.935254
trough_msk,synth_cells,53421
trough_msk,timed_endpoints,47177
trough_msk,wire_length_um,3.05395e+06
trough_msk-a1,bench_key_latency,5
trough_msk-a1,bench_line_cycles,305
trough_msk-a1,cell_area_um2,1.10608e+06
trough_msk-a1,core_area_um2,3.55432e+06
trough_msk-a1,die_area_um2,3.63824e+06
trough_msk-a1,excepted_endpoints,7872
trough_msk-a1,exceptions,48
trough_msk-a1,hold_slack_ns,0.069179
trough_msk-a1,max_delays_ns,40.986
trough_msk-a1,period_ns,7.518
trough_msk-a1,power_mw,14.3221
trough_msk-a1,setup_slack_ns,0.935254
trough_msk-a1,synth_cells,53471
trough_msk-a1,timed_endpoints,47201
trough_msk-a1,wire_length_um,3.06259e+06
trough_msk16,bench_key_latency,6
trough_msk16,bench_line_cycles,309
trough_msk16,bench_run_cycles,20663
trough_msk16,cell_area_um2,1.40102e+06
trough_msk16,core_area_um2,4.55955e+06
trough_msk16,die_area_um2,4.65453e+06
trough_msk16,excepted_endpoints,10086
trough_msk16,exceptions,48
trough_msk16,hold_slack_ns,0.066759
trough_msk16,max_delays_ns,40.986
trough_msk16,period_ns,7.518
trough_msk16,power_mw,17.8074
trough_msk16,setup_slack_ns,1.17953
trough_msk16,synth_cells,67271
trough_msk16,timed_endpoints,60261
trough_msk16,wire_length_um,4.01833e+06
trough_msk16-r2,bench_key_latency,6
trough_msk16-r2,bench_line_cycles,309
trough_msk16-r2,bench_run_cycles,20663
trough_msk16-r2,cell_area_um2,1.40102e+06
trough_msk16-r2,core_area_um2,4.55955e+06
trough_msk16-r2,die_area_um2,4.65453e+06
trough_msk16-r2,excepted_endpoints,10102
trough_msk16-r2,exceptions,52
trough_msk16-r2,hold_slack_ns,0.066772
trough_msk16-r2,max_delays_ns,40.986
trough_msk16-r2,period_ns,7.518
trough_msk16-r2,power_mw,17.8159
trough_msk16-r2,setup_slack_ns,1.17953
trough_msk16-r2,synth_cells,67568
trough_msk16-r2,timed_endpoints,60273
trough_msk16-r2,wire_length_um,4.03685e+06
trough_msk16_b0,bench_key_latency,6
trough_msk16_b0,bench_line_cycles,307
trough_msk16_b0,bench_run_cycles,20663
trough_msk16_b0,cell_area_um2,1.45542e+06
trough_msk16_b0,core_area_um2,4.55955e+06
trough_msk16_b0,die_area_um2,4.65453e+06
trough_msk16_b0,excepted_endpoints,10154
trough_msk16_b0,exceptions,52
trough_msk16_b0,hold_slack_ns,0.076632
trough_msk16_b0,max_delays_ns,40.986
trough_msk16_b0,period_ns,7.518
trough_msk16_b0,power_mw,11.3471
trough_msk16_b0,setup_slack_ns,1.22782
trough_msk16_b0,synth_cells,69761
trough_msk16_b0,timed_endpoints,62443
trough_msk16_b0,wire_length_um,4.32804e+06
trough_msk16_b0_166,bench_key_latency,6
trough_msk16_b0_166,bench_line_cycles,307
trough_msk16_b0_166,bench_run_cycles,20669
trough_msk16_b0_166,cell_area_um2,1.45296e+06
trough_msk16_b0_166,core_area_um2,4.55955e+06
trough_msk16_b0_166,die_area_um2,4.65453e+06
trough_msk16_b0_166,excepted_endpoints,10154
trough_msk16_b0_166,exceptions,52
trough_msk16_b0_166,hold_slack_ns,0.071506
trough_msk16_b0_166,max_delays_ns,40.468
trough_msk16_b0_166,period_ns,6
trough_msk16_b0_166,power_mw,11.8424
trough_msk16_b0_166,setup_slack_ns,0.246636
trough_msk16_b0_166,synth_cells,70065
trough_msk16_b0_166,timed_endpoints,62443
trough_msk16_b0_166,wire_length_um,4.4745e+06
