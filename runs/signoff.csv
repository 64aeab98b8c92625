name,figure,value
zofingen_txd,bench_cycles,14466
zofingen_txd,bench_latency_cycles,18
zofingen_txd,bench_latency_dense_cycles,34
zofingen_txd,bench_port_words_per_kcycle,993
zofingen_txd,bench_power_from_ns,7272
zofingen_txd,bench_power_to_ns,8632
zofingen_txd,bench_window_shared_per_kcycle,1754
zofingen_txd,bench_window_striped_per_kcycle,1000
zofingen_txd,cell_area_um2,10413.1
zofingen_txd,core_area_um2,206532
zofingen_txd,die_area_um2,206656
zofingen_txd,excepted_endpoints,430
zofingen_txd,exceptions,15
zofingen_txd,hold_slack_ns,-0.021351
zofingen_txd,max_delays_ns,18.04
zofingen_txd,period_ns,0.68
zofingen_txd,power_mw,157.107
zofingen_txd,setup_slack_ns,-0.250701
zofingen_txd,synth_cells,41902
zofingen_txd,timed_endpoints,76908
zofingen_txd,wire_length_um,1.32058e+06
