name,figure,value
brecon_rxd,bench_latency_max_cycles,22
brecon_rxd,bench_lookup_mps,531
brecon_rxd,cell_area_um2,13891.9
brecon_rxd,core_area_um2,38812.6
brecon_rxd,die_area_um2,40636.6
brecon_rxd,excepted_endpoints,20
brecon_rxd,exceptions,8
brecon_rxd,hold_slack_ns,0.000593
brecon_rxd,max_delays_ns,0.941
brecon_rxd,period_ns,0.941
brecon_rxd,power_mw,139.829
brecon_rxd,setup_slack_ns,0.044597
brecon_rxd,synth_cells,60473
brecon_rxd,timed_endpoints,79989
brecon_rxd,wire_length_um,804019
