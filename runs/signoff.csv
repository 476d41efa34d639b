name,figure,value
node_addresser,bench_cycles,4706
node_addresser,bench_fill_virus_bank_duty,0.154
node_addresser,bench_fill_virus_from_ns,1497.6
node_addresser,bench_fill_virus_line_toggle,0
node_addresser,bench_fill_virus_r_duty,0.333
node_addresser,bench_fill_virus_to_ns,4830.6
node_addresser,bench_fills_bank_duty,0.61
node_addresser,bench_fills_line_toggle,0.348
node_addresser,bench_fills_r_duty,0.177
node_addresser,bench_fills_r_ready,0.333
node_addresser,bench_hit_to_line_cycles,10
node_addresser,bench_lines_per_slice_cycle,1
node_addresser,bench_lines_per_slice_cycle_random,0.7818
node_addresser,bench_virus_bank_duty,1
node_addresser,bench_virus_from_ns,804.4
node_addresser,bench_virus_line_toggle,1
node_addresser,bench_virus_r_duty,0
node_addresser,bench_virus_to_ns,4137.4
node_addresser,cell_area_um2,8938.24
node_addresser,core_area_um2,155614
node_addresser,die_area_um2,157931
node_addresser,excepted_endpoints,0
node_addresser,exceptions,5
node_addresser,hold_slack_ns,0.013287
node_addresser,period_ns,1.111
node_addresser,power_mw,291.205
node_addresser,setup_slack_ns,0.061424
node_addresser,synth_cells,37133
node_addresser,timed_endpoints,94979
node_addresser,wire_length_um,1.05287e+06
traversal_slice,bench_cycles,4706
traversal_slice,bench_fill_virus_bank_duty,0.154
traversal_slice,bench_fill_virus_from_ns,1497.6
traversal_slice,bench_fill_virus_line_toggle,0
traversal_slice,bench_fill_virus_r_duty,0.333
traversal_slice,bench_fill_virus_to_ns,4830.6
traversal_slice,bench_fills_bank_duty,0.61
traversal_slice,bench_fills_line_toggle,0.348
traversal_slice,bench_fills_r_duty,0.177
traversal_slice,bench_fills_r_ready,0.333
traversal_slice,bench_hit_to_line_cycles,10
traversal_slice,bench_lines_per_slice_cycle,1
traversal_slice,bench_lines_per_slice_cycle_random,0.7818
traversal_slice,bench_virus_bank_duty,1
traversal_slice,bench_virus_from_ns,804.4
traversal_slice,bench_virus_line_toggle,1
traversal_slice,bench_virus_r_duty,0
traversal_slice,bench_virus_to_ns,4137.4
traversal_slice,cell_area_um2,6315.34
traversal_slice,core_area_um2,26595.1
traversal_slice,die_area_um2,27536.7
traversal_slice,excepted_endpoints,0
traversal_slice,exceptions,5
traversal_slice,hold_slack_ns,0.009954
traversal_slice,period_ns,1.111
traversal_slice,power_mw,56.564
traversal_slice,setup_slack_ns,0.048055
traversal_slice,synth_cells,23563
traversal_slice,timed_endpoints,76394
traversal_slice,wire_length_um,350955
