name,figure,value
dsic,bench_retrain_cycles,66580
dsic,bench_rx_latency_cycles,3
dsic,bench_sample_cycles,10
dsic,cell_area_um2,12202.7
dsic,core_area_um2,34435.2
dsic,die_area_um2,35258.1
dsic,excepted_endpoints,8888
dsic,exceptions,16
dsic,hold_slack_ns,0.00604
dsic,max_delays_ns,0.941
dsic,period_ns,0.941
dsic,power_mw,82.4332
dsic,setup_slack_ns,0.031611
dsic,synth_cells,74098
dsic,throughput_msps,106.25
dsic,timed_endpoints,81131
dsic,wire_length_um,605921
