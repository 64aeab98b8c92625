name,figure,value
txd_port,bench_cycles,14549
txd_port,bench_latency_cycles,18
txd_port,bench_latency_dense_cycles,34
txd_port,bench_port_words_per_kcycle,990
txd_port,bench_power_from_ns,7257
txd_port,bench_power_to_ns,8617
txd_port,bench_window_shared_per_kcycle,1775
txd_port,bench_window_striped_per_kcycle,1000
txd_port,cell_area_um2,17492.1
txd_port,core_area_um2,29648.5
txd_port,die_area_um2,29767.5
txd_port,excepted_endpoints,2144
txd_port,exceptions,8
txd_port,hold_slack_ns,0.003465
txd_port,max_delays_ns,3.25
txd_port,period_ns,0.68
txd_port,power_mw,194.618
txd_port,setup_slack_ns,-0.001
txd_port,synth_cells,83580
txd_port,timed_endpoints,101200
txd_port,wire_length_um,937079
zofingen_txd,bench_cycles,14549
zofingen_txd,bench_latency_cycles,18
zofingen_txd,bench_latency_dense_cycles,34
zofingen_txd,bench_port_words_per_kcycle,990
zofingen_txd,bench_power_from_ns,7257
zofingen_txd,bench_power_to_ns,8617
zofingen_txd,bench_window_shared_per_kcycle,1775
zofingen_txd,bench_window_striped_per_kcycle,1000
zofingen_txd,cell_area_um2,10756
zofingen_txd,core_area_um2,205927
zofingen_txd,die_area_um2,206051
zofingen_txd,excepted_endpoints,434
zofingen_txd,exceptions,15
zofingen_txd,hold_slack_ns,-0.000916
zofingen_txd,max_delays_ns,18.04
zofingen_txd,period_ns,0.68
zofingen_txd,power_mw,160.194
zofingen_txd,setup_slack_ns,-0.09226
zofingen_txd,synth_cells,44919
zofingen_txd,timed_endpoints,78304
zofingen_txd,wire_length_um,1.34272e+06
