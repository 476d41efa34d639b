# node addresser: the specification's targets at the top level,
# 1.0 GHz grade (Release 2.0 on)
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the top's own 17,000-cell estimate

[limits]
ir_drop_pct = 1.8                  # top share of 2.4% at virus power (3% of 0.7 V at 1.25 times)

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM estimates at 0.9 GHz (1.4 and 2.6 mW) scaled to 1.0 GHz
[power]
macro_mw.fakeram7_128x64 = 1.556
macro_mw.fakeram7_64x256 = 2.889

# core clock in functional and at-speed capture modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

# scan shift on the same tree
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The port budgets keep their shares of the period: 40% for the box-test
# units, 45% for the dispatcher and primitive unit, 50% for the register
# port and reset, 55% for AXI (the L1 is farthest).

# box-test units
[[timing.port]]
name = ["bt*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# dispatcher and primitive unit
[[timing.port]]
name = ["disp_*", "prim*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# register port and reset
[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func", "capture"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI read manager
[[timing.port]]
name = ["axi_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]

# test ports in every mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "capture", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port in shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port, the clock included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# sustained hit throughput, from the testbench's hits run
[[goal]]
figure = "bench_lines_per_slice_cycle"
min = 0.99

# hit mask at the block pin to the next node line, on a hit without contention
[[goal]]
figure = "bench_hit_to_line_cycles"
max = 12

# power-virus load: share of the window's cycles in which the least busy bank
# reads its SRAMs (every bank read every cycle)
[[goal]]
figure = "bench_virus_bank_duty"
min = 0.95

# outline kept from Release 1.3 (fixed at its RTL freeze): two slice
# outlines of at most 166.94 x 166.62 um each way, channels of at most
# 12 um, the 102 um spine and 6 um to each edge
[[goal]]
figure = "die_area_um2"
max = 160100
