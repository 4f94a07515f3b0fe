name,figure,value
sas_former,bench_frame_close_cycles,57517
sas_former,bench_ping_cycles,2220
sas_former,bench_scatter_end_ns,101887
sas_former,bench_scatter_start_ns,92983
sas_former,cell_area_um2,691105
sas_former,core_area_um2,2.64014e+06
sas_former,die_area_um2,4.11495e+06
sas_former,excepted_endpoints,36240
sas_former,exceptions,19
sas_former,hold_slack_ns,0.016614
sas_former,max_delays_ns,8.695
sas_former,period_ns,8.695
sas_former,power_mw,59.077
sas_former,setup_slack_ns,0.632112
sas_former,synth_cells,28716
sas_former,timed_endpoints,70784
sas_former,wire_length_um,3.69428e+06
sas_former_125mhz,bench_frame_close_cycles,57517
sas_former_125mhz,bench_ping_cycles,2220
sas_former_125mhz,bench_scatter_end_ns,93732
sas_former_125mhz,bench_scatter_start_ns,85540
sas_former_125mhz,cell_area_um2,690787
sas_former_125mhz,core_area_um2,2.64014e+06
sas_former_125mhz,die_area_um2,4.11495e+06
sas_former_125mhz,excepted_endpoints,36260
sas_former_125mhz,exceptions,19
sas_former_125mhz,hold_slack_ns,0.007252
sas_former_125mhz,max_delays_ns,8
sas_former_125mhz,period_ns,8
sas_former_125mhz,power_mw,63.8896
sas_former_125mhz,setup_slack_ns,0.322118
sas_former_125mhz,synth_cells,28801
sas_former_125mhz,timed_endpoints,70794
sas_former_125mhz,wire_length_um,3.69243e+06
sas_former_3to1,bench_frame_close_cycles,57517
sas_former_3to1,bench_ping_cycles,2220
sas_former_3to1,bench_scatter_end_ns,101887
sas_former_3to1,bench_scatter_start_ns,92983
sas_former_3to1,cell_area_um2,692072
sas_former_3to1,core_area_um2,2.41722e+06
sas_former_3to1,die_area_um2,4.09274e+06
sas_former_3to1,excepted_endpoints,36240
sas_former_3to1,exceptions,19
sas_former_3to1,hold_slack_ns,0.016754
sas_former_3to1,max_delays_ns,8.695
sas_former_3to1,period_ns,8.695
sas_former_3to1,power_mw,58.6782
sas_former_3to1,setup_slack_ns,0.663078
sas_former_3to1,synth_cells,28716
sas_former_3to1,timed_endpoints,70784
sas_former_3to1,wire_length_um,3.45067e+06
sas_former_eco1,bench_frame_close_cycles,57517
sas_former_eco1,bench_ping_cycles,2220
sas_former_eco1,bench_scatter_end_ns,101887
sas_former_eco1,bench_scatter_start_ns,92983
sas_former_eco1,cell_area_um2,696428
sas_former_eco1,core_area_um2,2.64014e+06
sas_former_eco1,die_area_um2,4.11495e+06
sas_former_eco1,excepted_endpoints,33098
sas_former_eco1,exceptions,19
sas_former_eco1,hold_slack_ns,0.005417
sas_former_eco1,max_delays_ns,8.695
sas_former_eco1,period_ns,8.695
sas_former_eco1,power_mw,68.4426
sas_former_eco1,setup_slack_ns,0.537011
sas_former_eco1,synth_cells,28793
sas_former_eco1,timed_endpoints,69319
sas_former_eco1,wire_length_um,3.60572e+06
