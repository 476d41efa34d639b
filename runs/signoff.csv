name,figure,value
node_addresser,bench_cycles,4707
node_addresser,bench_fill_virus_bank_duty,0.147
node_addresser,bench_fill_virus_from_ns,1349
node_addresser,bench_fill_virus_line_toggle,0
node_addresser,bench_fill_virus_r_duty,0.333
node_addresser,bench_fill_virus_to_ns,4349
node_addresser,bench_fills_bank_duty,0.591
node_addresser,bench_fills_line_toggle,0.375
node_addresser,bench_fills_r_duty,0.169
node_addresser,bench_fills_r_ready,0.333
node_addresser,bench_hit_to_line_cycles,10
node_addresser,bench_lines_per_slice_cycle,1
node_addresser,bench_lines_per_slice_cycle_random,0.7818
node_addresser,bench_virus_bank_duty,1
node_addresser,bench_virus_from_ns,725
node_addresser,bench_virus_line_toggle,1
node_addresser,bench_virus_r_duty,0
node_addresser,bench_virus_to_ns,3725
node_addresser,cell_area_um2,9177.18
node_addresser,core_area_um2,155614
node_addresser,die_area_um2,157931
node_addresser,excepted_endpoints,0
node_addresser,exceptions,5
node_addresser,hold_slack_ns,0.012663
node_addresser,period_ns,1
node_addresser,power_mw,330.053
node_addresser,setup_slack_ns,0.058814
node_addresser,synth_cells,37599
node_addresser,timed_endpoints,95215
node_addresser,wire_length_um,1.13528e+06
traversal_slice,bench_cycles,4707
traversal_slice,bench_fill_virus_bank_duty,0.147
traversal_slice,bench_fill_virus_from_ns,1349
traversal_slice,bench_fill_virus_line_toggle,0
traversal_slice,bench_fill_virus_r_duty,0.333
traversal_slice,bench_fill_virus_to_ns,4349
traversal_slice,bench_fills_bank_duty,0.591
traversal_slice,bench_fills_line_toggle,0.375
traversal_slice,bench_fills_r_duty,0.169
traversal_slice,bench_fills_r_ready,0.333
traversal_slice,bench_hit_to_line_cycles,10
traversal_slice,bench_lines_per_slice_cycle,1
traversal_slice,bench_lines_per_slice_cycle_random,0.7818
traversal_slice,bench_virus_bank_duty,1
traversal_slice,bench_virus_from_ns,725
traversal_slice,bench_virus_line_toggle,1
traversal_slice,bench_virus_r_duty,0
traversal_slice,bench_virus_to_ns,3725
traversal_slice,cell_area_um2,6419.89
traversal_slice,core_area_um2,26595.1
traversal_slice,die_area_um2,27536.7
traversal_slice,excepted_endpoints,0
traversal_slice,exceptions,5
traversal_slice,hold_slack_ns,0.006853
traversal_slice,period_ns,1
traversal_slice,power_mw,63.9012
traversal_slice,setup_slack_ns,0.026539
traversal_slice,synth_cells,24155
traversal_slice,timed_endpoints,77231
traversal_slice,wire_length_um,365735
