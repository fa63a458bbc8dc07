name,figure,value
mesquite_ttd,bench_beam_per_cycle,1
mesquite_ttd,bench_latency_cycles,25
mesquite_ttd,bench_latency_spread_cycles,0
mesquite_ttd,cell_area_um2,3269.33
mesquite_ttd,core_area_um2,224419
mesquite_ttd,die_area_um2,226695
mesquite_ttd,excepted_endpoints,304
mesquite_ttd,exceptions,16
mesquite_ttd,hold_slack_ns,0.001558
mesquite_ttd,max_delays_ns,5.665
mesquite_ttd,period_ns,0.888889
mesquite_ttd,power_mw,648.403
mesquite_ttd,setup_slack_ns,0.005859
mesquite_ttd,synth_cells,9873
mesquite_ttd,timed_endpoints,14832
mesquite_ttd,wire_length_um,581650
ttd_part,bench_cfg_ack_max_cycles,3
ttd_part,bench_part_latency_cycles,16
ttd_part,bench_part_latency_spread_cycles,0
ttd_part,cell_area_um2,10020.7
ttd_part,core_area_um2,21766.8
ttd_part,die_area_um2,22416.5
ttd_part,excepted_endpoints,0
ttd_part,exceptions,2
ttd_part,hold_slack_ns,0.007065
ttd_part,period_ns,0.888889
ttd_part,power_mw,78.4397
ttd_part,setup_slack_ns,0.020977
ttd_part,synth_cells,72272
ttd_part,timed_endpoints,26278
ttd_part,wire_length_um,295922
