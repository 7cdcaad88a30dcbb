name,figure,value
brecon_rxd,bench_latency_max_cycles,22
brecon_rxd,bench_lookup_mps,531
brecon_rxd,cell_area_um2,12485
brecon_rxd,core_area_um2,38707.3
brecon_rxd,die_area_um2,40529.3
brecon_rxd,excepted_endpoints,20
brecon_rxd,exceptions,8
brecon_rxd,hold_slack_ns,0.002571
brecon_rxd,max_delays_ns,0.941
brecon_rxd,period_ns,0.941
brecon_rxd,power_mw,72.3229
brecon_rxd,setup_slack_ns,0.096
brecon_rxd,synth_cells,60266
brecon_rxd,timed_endpoints,81345
brecon_rxd,wire_length_um,789824
brecon_rxd_eco,bench_latency_max_cycles,22
brecon_rxd_eco,bench_lookup_mps,531
brecon_rxd_eco,cell_area_um2,12534.4
brecon_rxd_eco,core_area_um2,38790
brecon_rxd_eco,die_area_um2,40613.3
brecon_rxd_eco,excepted_endpoints,20
brecon_rxd_eco,exceptions,8
brecon_rxd_eco,hold_slack_ns,0.001177
brecon_rxd_eco,leakage_ratio,1.00001
brecon_rxd_eco,max_delays_ns,0.941
brecon_rxd_eco,period_ns,0.941
brecon_rxd_eco,power_mw,140.549
brecon_rxd_eco,power_ratio,1.00003
brecon_rxd_eco,setup_slack_ns,0.096355
brecon_rxd_eco,synth_cells,60733
brecon_rxd_eco,timed_endpoints,80947
brecon_rxd_eco,wire_length_um,764643
brecon_rxd_w4,bench_latency_max_cycles,22
brecon_rxd_w4,bench_lookup_mps,531
brecon_rxd_w4,cell_area_um2,12550.7
brecon_rxd_w4,core_area_um2,42830.8
brecon_rxd_w4,die_area_um2,44746
brecon_rxd_w4,excepted_endpoints,20
brecon_rxd_w4,exceptions,8
brecon_rxd_w4,hold_slack_ns,0.002861
brecon_rxd_w4,max_delays_ns,0.941
brecon_rxd_w4,period_ns,0.941
brecon_rxd_w4,power_mw,74.4229
brecon_rxd_w4,setup_slack_ns,0.075239
brecon_rxd_w4,synth_cells,61541
brecon_rxd_w4,timed_endpoints,81635
brecon_rxd_w4,wire_length_um,812108
