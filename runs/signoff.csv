name,figure,value
erx,bench_direct_rate_pct,100
erx,bench_eager_rate_pct,50
erx,bench_first_write_cycles,13
erx,bench_interleaved_rate_pct,100
erx,bench_straddle_long_rate_pct,66
erx,bench_straddle_mixed_rate_pct,67
erx,bench_straddle_rate_pct,50
erx,cell_area_um2,13104.3
erx,core_area_um2,43259.4
erx,die_area_um2,45125.7
erx,excepted_endpoints,24
erx,exceptions,8
erx,hold_slack_ns,0.005804
erx,max_delays_ns,1
erx,period_ns,1
erx,power_mw,109.563
erx,setup_slack_ns,0.048138
erx,synth_cells,62272
erx,timed_endpoints,92760
erx,wire_length_um,770477
erx_eco1,bench_direct_rate_pct,100
erx_eco1,bench_eager_rate_pct,50
erx_eco1,bench_first_write_cycles,13
erx_eco1,bench_interleaved_rate_pct,100
erx_eco1,bench_straddle_long_rate_pct,66
erx_eco1,bench_straddle_mixed_rate_pct,67
erx_eco1,bench_straddle_rate_pct,50
erx_eco1,cell_area_um2,12843.8
erx_eco1,core_area_um2,43259.4
erx_eco1,die_area_um2,45125.7
erx_eco1,excepted_endpoints,24
erx_eco1,exceptions,8
erx_eco1,hold_slack_ns,0.013599
erx_eco1,max_delays_ns,1
erx_eco1,period_ns,1
erx_eco1,power_mw,111.209
erx_eco1,setup_slack_ns,0.030463
erx_eco1,synth_cells,61325
erx_eco1,timed_endpoints,84260
erx_eco1,wire_length_um,753042
erx_eco2,bench_direct_rate_pct,100
erx_eco2,bench_eager_rate_pct,50
erx_eco2,bench_first_write_cycles,13
erx_eco2,bench_interleaved_rate_pct,100
erx_eco2,bench_straddle_long_rate_pct,66
erx_eco2,bench_straddle_mixed_rate_pct,67
erx_eco2,bench_straddle_rate_pct,50
erx_eco2,cell_area_um2,12228.2
erx_eco2,core_area_um2,43259.4
erx_eco2,die_area_um2,45125.7
erx_eco2,excepted_endpoints,24
erx_eco2,exceptions,8
erx_eco2,hold_slack_ns,0.006376
erx_eco2,max_delays_ns,1
erx_eco2,period_ns,1
erx_eco2,power_mw,110.964
erx_eco2,setup_slack_ns,0.033856
erx_eco2,synth_cells,61325
erx_eco2,timed_endpoints,84260
erx_eco2,wire_length_um,728839
