# Decode lane partition, DDR5-8400 speed grade: the same lane closed at 1.05 GHz on the outline of release 1.0.
kind = "block"
kit = "asap7"
cells = 40000                 # ceiling: twice the planned 20,000 cells of one lane

[limits]
ir_drop_pct = 0.4             # the lane's share of the 2% static drop budget per rail

[routing]
top_layer = "M6"              # M7 belongs to the top, M8 and M9 to its power grid

[power]
macro_mw.fakeram7_256x32 = 1.575   # 1.5 mW at 1.0 GHz, scaled with the clock

# core clock: 1.05 GHz (DDR5-8400 at 1:4) in functional mode, 100 MHz in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the frozen lane outline of release 1.0
[[goal]]
figure = "die_area_um2"
max = 9457.3
