name,figure,value
cec_engine,bench_latency_cycles,12
cec_engine,bench_shot_interval_cycles,2
cec_engine,cell_area_um2,1.3893e+06
cec_engine,core_area_um2,3.76631e+06
cec_engine,die_area_um2,3.85307e+06
cec_engine,excepted_endpoints,22
cec_engine,exceptions,4
cec_engine,hold_slack_ns,0.050754
cec_engine,max_delays_ns,8.695
cec_engine,period_ns,8.695
cec_engine,power_mw,107.129
cec_engine,setup_slack_ns,0.034602
cec_engine,synth_cells,120003
cec_engine,timed_endpoints,50809
cec_engine,wire_length_um,5.74858e+06
