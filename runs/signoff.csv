name,figure,value
rng_channel,bench_bank_throughput_pct,100
rng_channel,bench_cycles,151897
rng_channel,bench_if_throughput_pct,100
rng_channel,bench_rec_clk_shortest_high_ns,2.778
rng_channel,bench_rec_clk_shortest_period_ns,22.224
rng_channel,cell_area_um2,503786
rng_channel,core_area_um2,1.122e+06
rng_channel,die_area_um2,1.14742e+06
rng_channel,excepted_endpoints,26
rng_channel,exceptions,6
rng_channel,hold_slack_ns,0.031308
rng_channel,max_delays_ns,5.555
rng_channel,period_ns,5.555
rng_channel,power_mw,36.9114
rng_channel,setup_slack_ns,0.090039
rng_channel,synth_cells,25517
rng_channel,timed_endpoints,20877
rng_channel,wire_length_um,1.73087e+06
rng_top,bench_bank_throughput_pct,100
rng_top,bench_cycles,151897
rng_top,bench_if_throughput_pct,100
rng_top,bench_rec_clk_shortest_high_ns,2.778
rng_top,bench_rec_clk_shortest_period_ns,22.224
rng_top,cell_area_um2,449968
rng_top,core_area_um2,5.67689e+06
rng_top,die_area_um2,5.76111e+06
rng_top,excepted_endpoints,282
rng_top,exceptions,15
rng_top,hold_slack_ns,0.042178
rng_top,max_delays_ns,5.555
rng_top,multicycles,7
rng_top,period_ns,5.555
rng_top,power_mw,157.17
rng_top,setup_slack_ns,0.3688
rng_top,synth_cells,15504
rng_top,timed_endpoints,25214
rng_top,wire_length_um,2.32957e+06
