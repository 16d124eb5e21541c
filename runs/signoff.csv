name,figure,value
ptu_part,bench_cycles,86922
ptu_part,bench_steady_from_ns,38472
ptu_part,bench_steady_to_ns,62280
ptu_part,bench_token_cycles,768
ptu_part,cell_area_um2,4248.03
ptu_part,core_area_um2,19048.8
ptu_part,die_area_um2,19359
ptu_part,excepted_endpoints,0
ptu_part,exceptions,2
ptu_part,hold_slack_ns,0.01031
ptu_part,period_ns,1
ptu_part,power_mw,65.962
ptu_part,setup_slack_ns,0.047065
ptu_part,synth_cells,22779
ptu_part,timed_endpoints,24536
ptu_part,wire_length_um,245813
ptu_part_b,bench_cycles,86922
ptu_part_b,bench_steady_from_ns,38472
ptu_part_b,bench_steady_to_ns,62280
ptu_part_b,bench_token_cycles,768
ptu_part_b,cell_area_um2,4248.03
ptu_part_b,core_area_um2,19048.8
ptu_part_b,die_area_um2,19359
ptu_part_b,excepted_endpoints,0
ptu_part_b,exceptions,2
ptu_part_b,hold_slack_ns,0.010756
ptu_part_b,period_ns,1
ptu_part_b,power_mw,65.962
ptu_part_b,setup_slack_ns,0.047065
ptu_part_b,synth_cells,22698
ptu_part_b,timed_endpoints,24536
ptu_part_b,wire_length_um,245964
ptu_top,bench_cycles,86922
ptu_top,bench_steady_from_ns,38472
ptu_top,bench_steady_to_ns,62280
ptu_top,bench_token_cycles,768
ptu_top,cell_area_um2,8519.5
ptu_top,core_area_um2,198248
ptu_top,die_area_um2,199365
ptu_top,excepted_endpoints,498
ptu_top,exceptions,20
ptu_top,hold_slack_ns,0.010237
ptu_top,max_delays_ns,1
ptu_top,multicycles,3
ptu_top,period_ns,1
ptu_top,power_mw,541.207
ptu_top,setup_slack_ns,0.024027
ptu_top,synth_cells,39668
ptu_top,timed_endpoints,40828
ptu_top,wire_length_um,667634
ptu_top_b,bench_cycles,86922
ptu_top_b,bench_steady_from_ns,38472
ptu_top_b,bench_steady_to_ns,62280
ptu_top_b,bench_token_cycles,768
ptu_top_b,cell_area_um2,8519.5
ptu_top_b,core_area_um2,198248
ptu_top_b,die_area_um2,199365
ptu_top_b,excepted_endpoints,502
ptu_top_b,exceptions,20
ptu_top_b,hold_slack_ns,0.010237
ptu_top_b,max_delays_ns,1
ptu_top_b,multicycles,3
ptu_top_b,period_ns,1
ptu_top_b,power_mw,541.208
ptu_top_b,setup_slack_ns,0.020881
ptu_top_b,synth_cells,39176
ptu_top_b,timed_endpoints,40834
ptu_top_b,wire_length_um,668787
