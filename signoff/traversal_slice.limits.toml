# traversal slice: the specification's targets at the partition level,
# 1.0 GHz grade (Release 2.0 on)
kind = "block"
kit = "asap7"
cells = 46000                      # ceiling: twice the 23,000-cell estimate

[limits]
ir_drop_pct = 0.6                  # slice share of 2.4% at virus power (3% of 0.7 V at 1.25 times)

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM estimates at 0.9 GHz (3.2, 1.8 and 1.4 mW) scaled to 1.0 GHz
[power]
macro_mw.fakeram_256x128 = 3.556
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_128x64 = 1.556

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

# outline kept from Release 1.3 (fixed at its RTL freeze): macros 7,384 um2
# and placed cells 6,453 um2 at 52% of the core, plus the 1.512 um and
# 1.35 um borders
[[goal]]
figure = "die_area_um2"
min = 27290
max = 27820
