name,figure,value
spe,bench_cycles,16471
spe,bench_cycles_loading,16598
spe,cell_area_um2,6068.91
spe,core_area_um2,14101.3
spe,die_area_um2,14651.3
spe,excepted_endpoints,468
spe,exceptions,14
spe,hold_slack_ns,0.007472
spe,max_delays_ns,1
spe,period_ns,1
spe,power_mw,78.0187
spe,setup_slack_ns,0.030889
spe,synth_cells,30079
spe,timed_endpoints,35010
spe,wire_length_um,230176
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
