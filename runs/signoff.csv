name,figure,value
smc_port,bench_cycles,40213
smc_port,bench_dfi_read_busy_pct,96.34
smc_port,bench_thrash_read_busy_pct,98.92
smc_port,cell_area_um2,2218.58
smc_port,core_area_um2,5601.05
smc_port,die_area_um2,5948.64
smc_port,excepted_endpoints,138
smc_port,exceptions,12
smc_port,hold_slack_ns,-0.010693
smc_port,max_delays_ns,1
smc_port,period_ns,1.06667
smc_port,power_mw,35.7793
smc_port,setup_slack_ns,-0.031907
smc_port,synth_cells,13110
smc_port,timed_endpoints,12932
smc_port,wire_length_um,116998
