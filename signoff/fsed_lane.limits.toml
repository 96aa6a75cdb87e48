# Decode lane partition of the inline entropy decoder, hardened once and placed eight times.
kind = "block"
kit = "asap7"
cells = 40000                 # ceiling: twice the planned 20,000 cells of one lane

[limits]
ir_drop_pct = 0.4             # the lane's share of the 2% static drop budget per rail

[routing]
top_layer = "M6"              # M7 belongs to the top, M8 and M9 to its power grid

[power]
macro_mw.fakeram7_256x32 = 1.5

# core clock: 1.0 GHz in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 56% starting utilization on the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 9457.3
