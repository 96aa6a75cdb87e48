# Sign-off settings of the lane that follow its implementation, shared by
# release 1.0's lane and the DDR5-8400 speed grade's

[[macro]]
name = "fakeram7_256x32"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# power over the measured window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches the eight chains by placement"

[[allow]]
what = "unread_input"
names = ["bc_len[6]"]
reason = "lengths above 64 are a header fault that the top flags on bc_err, so the lane reads only bits 5:0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane's reset arrives synchronized by the top, which applies the test-mode bypass"
