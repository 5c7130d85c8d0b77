name,figure,value
spe,bench_cycles,16471
spe,bench_cycles_loading,16598
spe,cell_area_um2,6079.5
spe,core_area_um2,14101.3
spe,die_area_um2,14651.3
spe,excepted_endpoints,464
spe,exceptions,14
spe,hold_slack_ns,0.008382
spe,max_delays_ns,1
spe,period_ns,1
spe,power_mw,78.4425
spe,setup_slack_ns,0.034365
spe,synth_cells,30042
spe,timed_endpoints,35006
spe,wire_length_um,235129
