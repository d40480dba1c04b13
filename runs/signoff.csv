name,figure,value
smc_port,bench_cycles,90775
smc_port,bench_dfi_read_busy_pct,88.73
smc_port,bench_thrash_read_busy_pct,98.53
smc_port,cell_area_um2,2272.44
smc_port,core_area_um2,5601.05
smc_port,die_area_um2,5948.64
smc_port,excepted_endpoints,146
smc_port,exceptions,12
smc_port,hold_slack_ns,0.003505
smc_port,max_delays_ns,1
smc_port,period_ns,1.06667
smc_port,power_mw,36.0556
smc_port,setup_slack_ns,0.000187
smc_port,synth_cells,12657
smc_port,timed_endpoints,12936
smc_port,wire_length_um,114455
smc_top,bench_cycles,40213
smc_top,bench_dfi_read_busy_pct,96.34
smc_top,bench_thrash_read_busy_pct,98.92
smc_top,cell_area_um2,6820.8
smc_top,core_area_um2,111589
smc_top,die_area_um2,113050
smc_top,excepted_endpoints,48
smc_top,exceptions,9
smc_top,hold_slack_ns,-0.061605
smc_top,max_delays_ns,1
smc_top,period_ns,1.06667
smc_top,setup_slack_ns,-0.1539
smc_top,synth_cells,34515
smc_top,timed_endpoints,28758
smc_top,wire_length_um,1.30535e+06
