name,figure,value
node_addresser,bench_cycles,4690
node_addresser,bench_fills_bank_duty,0.61
node_addresser,bench_fills_line_toggle,0.348
node_addresser,bench_fills_r_duty,0.177
node_addresser,bench_fills_r_ready,0.333
node_addresser,bench_hit_to_line_cycles,10
node_addresser,bench_lines_per_slice_cycle,1
node_addresser,bench_lines_per_slice_cycle_random,0.7818
node_addresser,bench_virus_bank_duty,1
node_addresser,bench_virus_from_ns,786.6
node_addresser,bench_virus_line_toggle,1
node_addresser,bench_virus_r_duty,0
node_addresser,bench_virus_to_ns,4119.6
node_addresser,cell_area_um2,9175.84
node_addresser,core_area_um2,155614
node_addresser,die_area_um2,157931
node_addresser,excepted_endpoints,0
node_addresser,exceptions,6
node_addresser,hold_slack_ns,0.009598
node_addresser,period_ns,1.111
node_addresser,power_mw,291.396
node_addresser,setup_slack_ns,0.040169
node_addresser,synth_cells,37075
node_addresser,timed_endpoints,83907
node_addresser,wire_length_um,1.14094e+06
traversal_slice,bench_cycles,4690
traversal_slice,bench_fills_bank_duty,0.61
traversal_slice,bench_fills_line_toggle,0.348
traversal_slice,bench_fills_r_duty,0.177
traversal_slice,bench_fills_r_ready,0.333
traversal_slice,bench_hit_to_line_cycles,10
traversal_slice,bench_lines_per_slice_cycle,1
traversal_slice,bench_lines_per_slice_cycle_random,0.7818
traversal_slice,bench_virus_bank_duty,1
traversal_slice,bench_virus_from_ns,786.6
traversal_slice,bench_virus_line_toggle,1
traversal_slice,bench_virus_r_duty,0
traversal_slice,bench_virus_to_ns,4119.6
traversal_slice,cell_area_um2,6385.41
traversal_slice,core_area_um2,26595.1
traversal_slice,die_area_um2,27536.7
traversal_slice,excepted_endpoints,0
traversal_slice,exceptions,6
traversal_slice,hold_slack_ns,0.012018
traversal_slice,period_ns,1.111
traversal_slice,power_mw,56.445
traversal_slice,setup_slack_ns,0.054476
traversal_slice,synth_cells,23563
traversal_slice,timed_endpoints,66217
traversal_slice,wire_length_um,351570
