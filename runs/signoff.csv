name,figure,value
smc_port,bench_cycles,40213
smc_port,bench_dfi_read_busy_pct,96.34
smc_port,bench_thrash_read_busy_pct,98.92
smc_port,cell_area_um2,2230.81
smc_port,core_area_um2,5549.73
smc_port,die_area_um2,5895.69
smc_port,excepted_endpoints,138
smc_port,exceptions,12
smc_port,hold_slack_ns,-0.031727
smc_port,max_delays_ns,1
smc_port,period_ns,1.06667
smc_port,setup_slack_ns,-0.030266
smc_port,synth_cells,13017
smc_port,timed_endpoints,12924
smc_port,wire_length_um,123483
