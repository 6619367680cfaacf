name,figure,value
pkd,bench_cycles,16800
pkd,bench_idle_cells_per_cycle,1
pkd,bench_latency_cycles,14
pkd,bench_loaded_cells_per_cycle,0.939
pkd,cell_area_um2,883326
pkd,core_area_um2,2.09625e+06
pkd,die_area_um2,2.14174e+06
pkd,excepted_endpoints,0
pkd,exceptions,4
pkd,hold_slack_ns,0.049782
pkd,period_ns,8.333
pkd,power_mw,13.1563
pkd,setup_slack_ns,0.150774
pkd,synth_cells,41491
pkd,timed_endpoints,36892
pkd,wire_length_um,2.6273e+06
pkd_eco1,bench_cycles,16800
pkd_eco1,bench_idle_cells_per_cycle,1
pkd_eco1,bench_latency_cycles,14
pkd_eco1,bench_loaded_cells_per_cycle,0.939
pkd_eco1,cell_area_um2,882060
pkd_eco1,core_area_um2,2.09625e+06
pkd_eco1,die_area_um2,2.14174e+06
pkd_eco1,excepted_endpoints,0
pkd_eco1,exceptions,4
pkd_eco1,hold_slack_ns,0.050449
pkd_eco1,period_ns,8.333
pkd_eco1,power_mw,13.1107
pkd_eco1,setup_slack_ns,0.164794
pkd_eco1,synth_cells,41443
pkd_eco1,timed_endpoints,36898
pkd_eco1,wire_length_um,2.5855e+06
pkd_f140,bench_cycles,16801
pkd_f140,bench_idle_cells_per_cycle,1
pkd_f140,bench_latency_cycles,15
pkd_f140,bench_loaded_cells_per_cycle,0.939
pkd_f140,cell_area_um2,890139
pkd_f140,core_area_um2,2.09625e+06
pkd_f140,die_area_um2,2.14174e+06
pkd_f140,excepted_endpoints,0
pkd_f140,exceptions,4
pkd_f140,hold_slack_ns,0.050376
pkd_f140,period_ns,7.142
pkd_f140,power_mw,15.7846
pkd_f140,setup_slack_ns,0.13967
pkd_f140,synth_cells,42073
pkd_f140,timed_endpoints,37982
pkd_f140,wire_length_um,2.66426e+06
pkd_pair,bench_cycles,25020
pkd_pair,cell_area_um2,4145.9
pkd_pair,core_area_um2,6.79391e+06
pkd_pair,die_area_um2,6.88184e+06
pkd_pair,excepted_endpoints,0
pkd_pair,exceptions,4
pkd_pair,hold_slack_ns,0.1294
pkd_pair,period_ns,8.333
pkd_pair,power_mw,26.6017
pkd_pair,setup_slack_ns,0.237409
pkd_pair,synth_cells,0
pkd_pair,timed_endpoints,650
pkd_pair,wire_length_um,84263.6
pkd_pair_eco1,bench_cycles,25020
pkd_pair_eco1,cell_area_um2,4145.9
pkd_pair_eco1,core_area_um2,6.79391e+06
pkd_pair_eco1,die_area_um2,6.88184e+06
pkd_pair_eco1,excepted_endpoints,0
pkd_pair_eco1,exceptions,4
pkd_pair_eco1,hold_slack_ns,0.116763
pkd_pair_eco1,period_ns,8.333
pkd_pair_eco1,power_mw,26.503
pkd_pair_eco1,setup_slack_ns,0.327895
pkd_pair_eco1,synth_cells,0
pkd_pair_eco1,timed_endpoints,650
pkd_pair_eco1,wire_length_um,84263.6
pkd_pair_f140,bench_cycles,25022
pkd_pair_f140,cell_area_um2,4145.9
pkd_pair_f140,core_area_um2,6.79391e+06
pkd_pair_f140,die_area_um2,6.88184e+06
pkd_pair_f140,excepted_endpoints,0
pkd_pair_f140,exceptions,4
pkd_pair_f140,hold_slack_ns,0.139424
pkd_pair_f140,period_ns,7.142
pkd_pair_f140,power_mw,31.906
pkd_pair_f140,setup_slack_ns,0.161056
pkd_pair_f140,synth_cells,0
pkd_pair_f140,timed_endpoints,650
pkd_pair_f140,wire_length_um,84263.6
