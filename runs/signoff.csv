name,figure,value
spe,bench_cycles,16471
spe,bench_cycles_loading,16598
spe,cell_area_um2,5757.79
spe,core_area_um2,14101.3
spe,die_area_um2,14651.3
spe,excepted_endpoints,468
spe,exceptions,14
spe,hold_slack_ns,0.002636
spe,logic_power_mw,21.3189
spe,max_delays_ns,1
spe,period_ns,1
spe,power_mw,76.4837
spe,setup_slack_ns,0.031599
spe,synth_cells,29661
spe,timed_endpoints,35042
spe,wire_length_um,228671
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
