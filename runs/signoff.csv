name,figure,value
coronet_ce,bench_hit_latency_cycles,7
coronet_ce,bench_req_per_cycle,0.87
coronet_ce,cell_area_um2,9415.03
coronet_ce,core_area_um2,32070.2
coronet_ce,die_area_um2,33079.1
coronet_ce,excepted_endpoints,1136
coronet_ce,exceptions,10
coronet_ce,hold_slack_ns,0.00341
coronet_ce,max_delays_ns,3.611
coronet_ce,period_ns,1.111
coronet_ce,power_mw,73.2954
coronet_ce,setup_slack_ns,0.012315
coronet_ce,synth_cells,61536
coronet_ce,timed_endpoints,46262
coronet_ce,wire_length_um,473696
coronet_ce_eco1,bench_hit_latency_cycles,7
coronet_ce_eco1,bench_req_per_cycle,0.8651
coronet_ce_eco1,cell_area_um2,9431.77
coronet_ce_eco1,core_area_um2,32070.2
coronet_ce_eco1,die_area_um2,33079.1
coronet_ce_eco1,excepted_endpoints,1136
coronet_ce_eco1,exceptions,10
coronet_ce_eco1,hold_slack_ns,0.0038
coronet_ce_eco1,max_delays_ns,3.611
coronet_ce_eco1,period_ns,1.111
coronet_ce_eco1,power_mw,73.3176
coronet_ce_eco1,setup_slack_ns,0.019439
coronet_ce_eco1,synth_cells,60852
coronet_ce_eco1,timed_endpoints,46250
coronet_ce_eco1,wire_length_um,463934
