name,figure,value
dsic,bench_commit_floor_dbfs,-36
dsic,bench_retrain_cycles,66580
dsic,bench_rx_latency_cycles,3
dsic,bench_sample_cycles,10
dsic,cell_area_um2,8569.47
dsic,core_area_um2,27762
dsic,die_area_um2,28501.2
dsic,excepted_endpoints,4720
dsic,exceptions,16
dsic,hold_slack_ns,0.00995
dsic,max_delays_ns,0.833
dsic,period_ns,0.833
dsic,power_mw,58.6098
dsic,setup_slack_ns,0.021738
dsic,synth_cells,50144
dsic,throughput_msps,106.25
dsic,timed_endpoints,56909
dsic,wire_length_um,476153
dsic_eco1,bench_commit_floor_dbfs,-36
dsic_eco1,bench_retrain_cycles,66580
dsic_eco1,bench_rx_latency_cycles,3
dsic_eco1,bench_sample_cycles,10
dsic_eco1,cell_area_um2,12242.7
dsic_eco1,core_area_um2,34435.2
dsic_eco1,die_area_um2,35258.1
dsic_eco1,excepted_endpoints,9040
dsic_eco1,exceptions,16
dsic_eco1,hold_slack_ns,0.006197
dsic_eco1,max_delays_ns,0.941
dsic_eco1,period_ns,0.941
dsic_eco1,power_mw,82.4805
dsic_eco1,setup_slack_ns,0.02958
dsic_eco1,synth_cells,74246
dsic_eco1,throughput_msps,106.25
dsic_eco1,timed_endpoints,81359
dsic_eco1,wire_length_um,611994
