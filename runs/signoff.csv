name,figure,value
skinkor_oam,bench_banks,2
skinkor_oam,bench_cycles,3000
skinkor_oam,bench_rx_latency_cycles,3
skinkor_oam,bench_tx_latency_cycles,4
skinkor_oam,bench_updates_per_cycle,1
skinkor_oam,cell_area_um2,19995.6
skinkor_oam,core_area_um2,57070.6
skinkor_oam,die_area_um2,58467.4
skinkor_oam,excepted_endpoints,388
skinkor_oam,exceptions,13
skinkor_oam,hold_slack_ns,-0.03579
skinkor_oam,max_delays_ns,0.8889
skinkor_oam,period_ns,0.8889
skinkor_oam,power_mw,117.861
skinkor_oam,setup_slack_ns,-0.034659
skinkor_oam,synth_cells,132563
skinkor_oam,timed_endpoints,95916
skinkor_oam,updates_per_bank_cycle,0.5
skinkor_oam,wire_length_um,1.68076e+06
