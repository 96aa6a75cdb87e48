# Top level, DDR5-8400 speed grade: release 1.1's function closed at 1.05 GHz on the outline of release 1.0, with eight fsed_lane_8400 lanes.
kind = "block"
kit = "asap7"
cells = 31000                 # ceiling: twice the planned 15,500 cells of the top's own logic

[limits]
ir_drop_pct = 1.6             # the top's share of the 2% static drop budget per rail; the lanes hold the other 0.4

[routing]
top_layer = "M7"              # M8 and M9 carry power

[timing]
max_delay_ns = 0.952          # longest bound on an APB to core crossing or an asynchronous reset: one core period

# core clock: 1.05 GHz (DDR5-8400 at 1:4) in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# APB clock: 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name = ["core_clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# compressed stream, south edge: the external delays of release 1.0 in absolute time
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# output channels and their credit returns, north edge
[[timing.port]]
name = ["out0_*", "out1_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# APB and its interrupt, west edge
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_line"      # cycles per line over the sustained workload run
max = 5.0

[[goal]]
figure = "bench_latency_cycles"       # last input beat to first output beat, one line alone
max = 43

# the frozen top outline of release 1.0: a drop-in for the same chip floorplan
[[goal]]
figure = "die_area_um2"
max = 113526
