name,figure,value
coronet_ce,bench_hit_latency_cycles,7
coronet_ce,bench_req_per_cycle,0.8651
coronet_ce,cell_area_um2,9492.12
coronet_ce,core_area_um2,32008.4
coronet_ce,die_area_um2,33046.2
coronet_ce,synth_cells,60834
coronet_ce,wire_length_um,0
