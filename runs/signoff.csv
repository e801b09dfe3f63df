name,figure,value
fae,bench_codeword_cycles,2304
fae,bench_fail_latency_cycles,4
fae,bench_mbist_cycles,22621
fae,bench_verdict_latency_cycles,6
fae,cell_area_um2,13309.8
fae,core_area_um2,59888.8
fae,die_area_um2,61008.6
fae,excepted_endpoints,21543
fae,exceptions,11
fae,hold_slack_ns,0.007016
fae,max_delays_ns,0.666
fae,period_ns,0.666
fae,power_mw,166.993
fae,setup_slack_ns,0.019479
fae,synth_cells,72951
fae,timed_endpoints,158651
fae,wire_length_um,983569
fae_1g6,bench_codeword_cycles,2304
fae_1g6,bench_fail_latency_cycles,4
fae_1g6,bench_mbist_cycles,22596
fae_1g6,bench_verdict_latency_cycles,6
fae_1g6,cell_area_um2,14274.8
fae_1g6,core_area_um2,59888.8
fae_1g6,die_area_um2,61008.6
fae_1g6,excepted_endpoints,21861
fae_1g6,exceptions,11
fae_1g6,hold_slack_ns,0.006447
fae_1g6,max_delays_ns,0.625
fae_1g6,period_ns,0.625
fae_1g6,power_mw,180.905
fae_1g6,setup_slack_ns,0.006356
fae_1g6,synth_cells,72978
fae_1g6,timed_endpoints,162903
fae_1g6,wire_length_um,1.11767e+06
fae_2l,bench_codeword_cycles,2304
fae_2l,bench_fail_latency_cycles,4
fae_2l,bench_mbist_cycles,22621
fae_2l,bench_verdict_latency_cycles,6
fae_2l,cell_area_um2,7252.56
fae_2l,core_area_um2,31274.1
fae_2l,die_area_um2,32042.8
fae_2l,excepted_endpoints,12287
fae_2l,exceptions,11
fae_2l,hold_slack_ns,0.005408
fae_2l,max_delays_ns,0.666
fae_2l,period_ns,0.666
fae_2l,power_mw,68.8415
fae_2l,setup_slack_ns,0.034173
fae_2l,synth_cells,37754
fae_2l,timed_endpoints,85803
fae_2l,wire_length_um,392236
fae_eco,bench_codeword_cycles,2304
fae_eco,bench_fail_latency_cycles,4
fae_eco,bench_mbist_cycles,22621
fae_eco,bench_verdict_latency_cycles,6
fae_eco,cell_area_um2,13830.3
fae_eco,core_area_um2,59888.8
fae_eco,die_area_um2,61008.6
fae_eco,excepted_endpoints,21543
fae_eco,exceptions,11
fae_eco,hold_slack_ns,0.005732
fae_eco,max_delays_ns,0.666
fae_eco,period_ns,0.666
fae_eco,power_mw,168.27
fae_eco,setup_slack_ns,0.039123
fae_eco,synth_cells,73366
fae_eco,timed_endpoints,158651
fae_eco,wire_length_um,1.03888e+06
fae_lp,bench_codeword_cycles,2304
fae_lp,bench_fail_latency_cycles,4
fae_lp,bench_mbist_cycles,22621
fae_lp,bench_verdict_latency_cycles,6
fae_lp,cell_area_um2,14481.9
fae_lp,core_area_um2,59888.8
fae_lp,die_area_um2,61008.6
fae_lp,excepted_endpoints,21887
fae_lp,exceptions,11
fae_lp,hold_slack_ns,0.006382
fae_lp,max_delays_ns,0.666
fae_lp,period_ns,0.666
fae_lp,power_mw,127.69
fae_lp,setup_slack_ns,0.027268
fae_lp,synth_cells,72928
fae_lp,timed_endpoints,162955
fae_lp,wire_length_um,1.03309e+06
