name,figure,value
sic,bench_power_from_ns,6949.85
sic,bench_power_to_ns,49104.7
sic,bench_rx_latency_cycles,4
sic,bench_sample_cycles,16
sic,bench_update_cycles,238
sic,cell_area_um2,18891.8
sic,core_area_um2,32886.9
sic,die_area_um2,34518
sic,die_aspect,1.6
sic,excepted_endpoints,0
sic,exceptions,2
sic,hold_slack_ns,0.003931
sic,period_ns,1.01725
sic,power_mw,67.9179
sic,setup_slack_ns,0.02185
sic,synth_cells,117250
sic,timed_endpoints,68316
sic,wire_length_um,635499
