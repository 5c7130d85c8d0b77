name,figure,value
spe,bench_cycles,16471
spe,bench_cycles_loading,16598
spe,cell_area_um2,5829.83
spe,core_area_um2,14101.3
spe,die_area_um2,14651.3
spe,excepted_endpoints,468
spe,exceptions,14
spe,hold_slack_ns,0.007041
spe,logic_power_mw,21.8537
spe,max_delays_ns,1
spe,period_ns,1
spe,power_mw,77.0265
spe,setup_slack_ns,0.064079
spe,synth_cells,30012
spe,timed_endpoints,35042
spe,wire_length_um,238339
spe_1250,bench_cycles,16471
spe_1250,bench_cycles_loading,16598
spe_1250,cell_area_um2,5827.99
spe_1250,core_area_um2,14101.3
spe_1250,die_area_um2,14651.3
spe_1250,excepted_endpoints,468
spe_1250,exceptions,14
spe_1250,hold_slack_ns,0.006605
spe_1250,logic_power_mw,27.3947
spe_1250,max_delays_ns,0.8
spe_1250,period_ns,0.8
spe_1250,power_mw,96.0925
spe_1250,setup_slack_ns,0.051812
spe_1250,synth_cells,30019
spe_1250,timed_endpoints,35042
spe_1250,wire_length_um,239300
spe_eco1,bench_cycles,16471
spe_eco1,bench_cycles_loading,16598
spe_eco1,cell_area_um2,6079.5
spe_eco1,core_area_um2,14101.3
spe_eco1,die_area_um2,14651.3
spe_eco1,excepted_endpoints,468
spe_eco1,exceptions,14
spe_eco1,hold_slack_ns,0.008382
spe_eco1,max_delays_ns,1
spe_eco1,period_ns,1
spe_eco1,power_mw,78.4427
spe_eco1,setup_slack_ns,0.034365
spe_eco1,synth_cells,30079
spe_eco1,timed_endpoints,35008
spe_eco1,wire_length_um,235566
spe_parity,bench_cycles,16471
spe_parity,bench_cycles_loading,16598
spe_parity,cell_area_um2,6106.99
spe_parity,core_area_um2,14101.3
spe_parity,cycles_as_spe,16471
spe_parity,cycles_loading_as_spe,16598
spe_parity,die_area_um2,14651.3
spe_parity,die_aspect,2
spe_parity,excepted_endpoints,652
spe_parity,exceptions,14
spe_parity,hold_slack_ns,0.006448
spe_parity,logic_power_mw,22.7196
spe_parity,max_delays_ns,1
spe_parity,period_ns,1
spe_parity,power_mw,77.948
spe_parity,setup_slack_ns,0.081848
spe_parity,synth_cells,31427
spe_parity,timed_endpoints,36706
spe_parity,wire_length_um,256841
spe_square,bench_cycles,16471
spe_square,bench_cycles_loading,16598
spe_square,cell_area_um2,5817.8
spe_square,core_area_um2,14113.4
spe_square,die_area_um2,14631.3
spe_square,die_aspect,1
spe_square,excepted_endpoints,468
spe_square,exceptions,14
spe_square,hold_slack_ns,0.00753
spe_square,logic_power_mw,21.666
spe_square,max_delays_ns,1
spe_square,period_ns,1
spe_square,power_mw,76.7973
spe_square,setup_slack_ns,0.059114
spe_square,synth_cells,30012
spe_square,timed_endpoints,35042
spe_square,wire_length_um,234860
