name,figure,value
ptu_part,bench_cycles,86932
ptu_part,bench_steady_from_ns,38482
ptu_part,bench_steady_to_ns,62290
ptu_part,bench_token_cycles,768
ptu_part,cell_area_um2,4259.18
ptu_part,core_area_um2,19048.8
ptu_part,die_area_um2,19359
ptu_part,excepted_endpoints,0
ptu_part,exceptions,2
ptu_part,hold_slack_ns,0.009249
ptu_part,period_ns,1
ptu_part,power_mw,66.0866
ptu_part,setup_slack_ns,0.052975
ptu_part,synth_cells,22773
ptu_part,timed_endpoints,24536
ptu_part,wire_length_um,242458
