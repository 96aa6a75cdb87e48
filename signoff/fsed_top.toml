include = "signoff/fsed_top.limits.toml"
design = "designs/fsed_top.json"

[files]
synth = "build/fsed_top/results/1_synth.v"
odb = "build/fsed_top/results/6_final.odb"
gds = "build/fsed_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/fsed_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fsed_lane"
lef = "build/fsed_lane/views/fsed_lane.lef"
gds = "build/fsed_lane/results/6_final.gds"
lib = { slow = "build/fsed_lane/views/fsed_lane_slow.lib", fast = "build/fsed_lane/views/fsed_lane_fast.lib", typical = "build/fsed_lane/views/fsed_lane_typical.lib" }

# power over the measured window of the workload run
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Bump sites, 50 um apart for each rail, as printed by scripts/bump_sites.tcl
# from the top's floorplan (make top-bumps compares them).
# VDD: 40 bump sites in 8 columns
sources.VDD = [
  ["M9", 47.630, 17.500], ["M9", 47.630, 20.000], ["M9", 47.630, 22.500], ["M9", 47.630, 25.000], ["M9", 47.630, 27.500], ["M9", 47.630, 30.000], ["M9", 47.630, 32.500],
  ["M9", 47.630, 67.500], ["M9", 47.630, 70.000], ["M9", 47.630, 72.500], ["M9", 47.630, 75.000], ["M9", 47.630, 77.500], ["M9", 47.630, 80.000], ["M9", 47.630, 82.500],
  ["M9", 47.630, 117.500], ["M9", 47.630, 120.000], ["M9", 47.630, 122.500], ["M9", 47.630, 125.000], ["M9", 47.630, 127.500], ["M9", 47.630, 130.000], ["M9", 47.630, 132.500],
  ["M9", 47.630, 167.500], ["M9", 47.630, 170.000], ["M9", 47.630, 172.500], ["M9", 47.630, 175.000], ["M9", 47.630, 177.500], ["M9", 47.630, 180.000], ["M9", 47.630, 182.500],
  ["M9", 47.630, 217.500], ["M9", 47.630, 220.000], ["M9", 47.630, 222.500], ["M9", 47.630, 225.000], ["M9", 47.630, 227.500], ["M9", 47.630, 230.000], ["M9", 47.630, 232.500],
  ["M9", 97.630, 17.500], ["M9", 97.630, 20.000], ["M9", 97.630, 22.500], ["M9", 97.630, 25.000], ["M9", 97.630, 27.500], ["M9", 97.630, 30.000], ["M9", 97.630, 32.500],
  ["M9", 97.630, 67.500], ["M9", 97.630, 70.000], ["M9", 97.630, 72.500], ["M9", 97.630, 75.000], ["M9", 97.630, 77.500], ["M9", 97.630, 80.000], ["M9", 97.630, 82.500],
  ["M9", 97.630, 117.500], ["M9", 97.630, 120.000], ["M9", 97.630, 122.500], ["M9", 97.630, 125.000], ["M9", 97.630, 127.500], ["M9", 97.630, 130.000], ["M9", 97.630, 132.500],
  ["M9", 97.630, 167.500], ["M9", 97.630, 170.000], ["M9", 97.630, 172.500], ["M9", 97.630, 175.000], ["M9", 97.630, 177.500], ["M9", 97.630, 180.000], ["M9", 97.630, 182.500],
  ["M9", 97.630, 217.500], ["M9", 97.630, 220.000], ["M9", 97.630, 222.500], ["M9", 97.630, 225.000], ["M9", 97.630, 227.500], ["M9", 97.630, 230.000], ["M9", 97.630, 232.500],
  ["M9", 147.630, 17.500], ["M9", 147.630, 20.000], ["M9", 147.630, 22.500], ["M9", 147.630, 25.000], ["M9", 147.630, 27.500], ["M9", 147.630, 30.000], ["M9", 147.630, 32.500],
  ["M9", 147.630, 67.500], ["M9", 147.630, 70.000], ["M9", 147.630, 72.500], ["M9", 147.630, 75.000], ["M9", 147.630, 77.500], ["M9", 147.630, 80.000], ["M9", 147.630, 82.500],
  ["M9", 147.630, 117.500], ["M9", 147.630, 120.000], ["M9", 147.630, 122.500], ["M9", 147.630, 125.000], ["M9", 147.630, 127.500], ["M9", 147.630, 130.000], ["M9", 147.630, 132.500],
  ["M9", 147.630, 167.500], ["M9", 147.630, 170.000], ["M9", 147.630, 172.500], ["M9", 147.630, 175.000], ["M9", 147.630, 177.500], ["M9", 147.630, 180.000], ["M9", 147.630, 182.500],
  ["M9", 147.630, 217.500], ["M9", 147.630, 220.000], ["M9", 147.630, 222.500], ["M9", 147.630, 225.000], ["M9", 147.630, 227.500], ["M9", 147.630, 230.000], ["M9", 147.630, 232.500],
  ["M9", 197.630, 17.500], ["M9", 197.630, 20.000], ["M9", 197.630, 22.500], ["M9", 197.630, 25.000], ["M9", 197.630, 27.500], ["M9", 197.630, 30.000], ["M9", 197.630, 32.500],
  ["M9", 197.630, 67.500], ["M9", 197.630, 70.000], ["M9", 197.630, 72.500], ["M9", 197.630, 75.000], ["M9", 197.630, 77.500], ["M9", 197.630, 80.000], ["M9", 197.630, 82.500],
  ["M9", 197.630, 117.500], ["M9", 197.630, 120.000], ["M9", 197.630, 122.500], ["M9", 197.630, 125.000], ["M9", 197.630, 127.500], ["M9", 197.630, 130.000], ["M9", 197.630, 132.500],
  ["M9", 197.630, 167.500], ["M9", 197.630, 170.000], ["M9", 197.630, 172.500], ["M9", 197.630, 175.000], ["M9", 197.630, 177.500], ["M9", 197.630, 180.000], ["M9", 197.630, 182.500],
  ["M9", 197.630, 217.500], ["M9", 197.630, 220.000], ["M9", 197.630, 222.500], ["M9", 197.630, 225.000], ["M9", 197.630, 227.500], ["M9", 197.630, 230.000], ["M9", 197.630, 232.500],
  ["M9", 247.630, 17.500], ["M9", 247.630, 20.000], ["M9", 247.630, 22.500], ["M9", 247.630, 25.000], ["M9", 247.630, 27.500], ["M9", 247.630, 30.000], ["M9", 247.630, 32.500],
  ["M9", 247.630, 67.500], ["M9", 247.630, 70.000], ["M9", 247.630, 72.500], ["M9", 247.630, 75.000], ["M9", 247.630, 77.500], ["M9", 247.630, 80.000], ["M9", 247.630, 82.500],
  ["M9", 247.630, 117.500], ["M9", 247.630, 120.000], ["M9", 247.630, 122.500], ["M9", 247.630, 125.000], ["M9", 247.630, 127.500], ["M9", 247.630, 130.000], ["M9", 247.630, 132.500],
  ["M9", 247.630, 167.500], ["M9", 247.630, 170.000], ["M9", 247.630, 172.500], ["M9", 247.630, 175.000], ["M9", 247.630, 177.500], ["M9", 247.630, 180.000], ["M9", 247.630, 182.500],
  ["M9", 247.630, 217.500], ["M9", 247.630, 220.000], ["M9", 247.630, 222.500], ["M9", 247.630, 225.000], ["M9", 247.630, 227.500], ["M9", 247.630, 230.000], ["M9", 247.630, 232.500],
  ["M9", 297.630, 17.500], ["M9", 297.630, 20.000], ["M9", 297.630, 22.500], ["M9", 297.630, 25.000], ["M9", 297.630, 27.500], ["M9", 297.630, 30.000], ["M9", 297.630, 32.500],
  ["M9", 297.630, 67.500], ["M9", 297.630, 70.000], ["M9", 297.630, 72.500], ["M9", 297.630, 75.000], ["M9", 297.630, 77.500], ["M9", 297.630, 80.000], ["M9", 297.630, 82.500],
  ["M9", 297.630, 117.500], ["M9", 297.630, 120.000], ["M9", 297.630, 122.500], ["M9", 297.630, 125.000], ["M9", 297.630, 127.500], ["M9", 297.630, 130.000], ["M9", 297.630, 132.500],
  ["M9", 297.630, 167.500], ["M9", 297.630, 170.000], ["M9", 297.630, 172.500], ["M9", 297.630, 175.000], ["M9", 297.630, 177.500], ["M9", 297.630, 180.000], ["M9", 297.630, 182.500],
  ["M9", 297.630, 217.500], ["M9", 297.630, 220.000], ["M9", 297.630, 222.500], ["M9", 297.630, 225.000], ["M9", 297.630, 227.500], ["M9", 297.630, 230.000], ["M9", 297.630, 232.500],
  ["M9", 347.630, 17.500], ["M9", 347.630, 20.000], ["M9", 347.630, 22.500], ["M9", 347.630, 25.000], ["M9", 347.630, 27.500], ["M9", 347.630, 30.000], ["M9", 347.630, 32.500],
  ["M9", 347.630, 67.500], ["M9", 347.630, 70.000], ["M9", 347.630, 72.500], ["M9", 347.630, 75.000], ["M9", 347.630, 77.500], ["M9", 347.630, 80.000], ["M9", 347.630, 82.500],
  ["M9", 347.630, 117.500], ["M9", 347.630, 120.000], ["M9", 347.630, 122.500], ["M9", 347.630, 125.000], ["M9", 347.630, 127.500], ["M9", 347.630, 130.000], ["M9", 347.630, 132.500],
  ["M9", 347.630, 167.500], ["M9", 347.630, 170.000], ["M9", 347.630, 172.500], ["M9", 347.630, 175.000], ["M9", 347.630, 177.500], ["M9", 347.630, 180.000], ["M9", 347.630, 182.500],
  ["M9", 347.630, 217.500], ["M9", 347.630, 220.000], ["M9", 347.630, 222.500], ["M9", 347.630, 225.000], ["M9", 347.630, 227.500], ["M9", 347.630, 230.000], ["M9", 347.630, 232.500],
  ["M9", 397.630, 17.500], ["M9", 397.630, 20.000], ["M9", 397.630, 22.500], ["M9", 397.630, 25.000], ["M9", 397.630, 27.500], ["M9", 397.630, 30.000], ["M9", 397.630, 32.500],
  ["M9", 397.630, 67.500], ["M9", 397.630, 70.000], ["M9", 397.630, 72.500], ["M9", 397.630, 75.000], ["M9", 397.630, 77.500], ["M9", 397.630, 80.000], ["M9", 397.630, 82.500],
  ["M9", 397.630, 117.500], ["M9", 397.630, 120.000], ["M9", 397.630, 122.500], ["M9", 397.630, 125.000], ["M9", 397.630, 127.500], ["M9", 397.630, 130.000], ["M9", 397.630, 132.500],
  ["M9", 397.630, 167.500], ["M9", 397.630, 170.000], ["M9", 397.630, 172.500], ["M9", 397.630, 175.000], ["M9", 397.630, 177.500], ["M9", 397.630, 180.000], ["M9", 397.630, 182.500],
  ["M9", 397.630, 217.500], ["M9", 397.630, 220.000], ["M9", 397.630, 222.500], ["M9", 397.630, 225.000], ["M9", 397.630, 227.500], ["M9", 397.630, 230.000], ["M9", 397.630, 232.500],
]
# VSS: 40 bump sites in 8 columns
sources.VSS = [
  ["M9", 60.130, 42.500], ["M9", 60.130, 45.000], ["M9", 60.130, 47.500], ["M9", 60.130, 50.000], ["M9", 60.130, 52.500], ["M9", 60.130, 55.000], ["M9", 60.130, 57.500],
  ["M9", 60.130, 92.500], ["M9", 60.130, 95.000], ["M9", 60.130, 97.500], ["M9", 60.130, 100.000], ["M9", 60.130, 102.500], ["M9", 60.130, 105.000], ["M9", 60.130, 107.500],
  ["M9", 60.130, 142.500], ["M9", 60.130, 145.000], ["M9", 60.130, 147.500], ["M9", 60.130, 150.000], ["M9", 60.130, 152.500], ["M9", 60.130, 155.000], ["M9", 60.130, 157.500],
  ["M9", 60.130, 192.500], ["M9", 60.130, 195.000], ["M9", 60.130, 197.500], ["M9", 60.130, 200.000], ["M9", 60.130, 202.500], ["M9", 60.130, 205.000], ["M9", 60.130, 207.500],
  ["M9", 60.130, 242.500], ["M9", 60.130, 245.000], ["M9", 60.130, 247.500], ["M9", 60.130, 250.000], ["M9", 60.130, 252.500], ["M9", 60.130, 255.000], ["M9", 60.130, 257.500],
  ["M9", 110.130, 42.500], ["M9", 110.130, 45.000], ["M9", 110.130, 47.500], ["M9", 110.130, 50.000], ["M9", 110.130, 52.500], ["M9", 110.130, 55.000], ["M9", 110.130, 57.500],
  ["M9", 110.130, 92.500], ["M9", 110.130, 95.000], ["M9", 110.130, 97.500], ["M9", 110.130, 100.000], ["M9", 110.130, 102.500], ["M9", 110.130, 105.000], ["M9", 110.130, 107.500],
  ["M9", 110.130, 142.500], ["M9", 110.130, 145.000], ["M9", 110.130, 147.500], ["M9", 110.130, 150.000], ["M9", 110.130, 152.500], ["M9", 110.130, 155.000], ["M9", 110.130, 157.500],
  ["M9", 110.130, 192.500], ["M9", 110.130, 195.000], ["M9", 110.130, 197.500], ["M9", 110.130, 200.000], ["M9", 110.130, 202.500], ["M9", 110.130, 205.000], ["M9", 110.130, 207.500],
  ["M9", 110.130, 242.500], ["M9", 110.130, 245.000], ["M9", 110.130, 247.500], ["M9", 110.130, 250.000], ["M9", 110.130, 252.500], ["M9", 110.130, 255.000], ["M9", 110.130, 257.500],
  ["M9", 160.130, 42.500], ["M9", 160.130, 45.000], ["M9", 160.130, 47.500], ["M9", 160.130, 50.000], ["M9", 160.130, 52.500], ["M9", 160.130, 55.000], ["M9", 160.130, 57.500],
  ["M9", 160.130, 92.500], ["M9", 160.130, 95.000], ["M9", 160.130, 97.500], ["M9", 160.130, 100.000], ["M9", 160.130, 102.500], ["M9", 160.130, 105.000], ["M9", 160.130, 107.500],
  ["M9", 160.130, 142.500], ["M9", 160.130, 145.000], ["M9", 160.130, 147.500], ["M9", 160.130, 150.000], ["M9", 160.130, 152.500], ["M9", 160.130, 155.000], ["M9", 160.130, 157.500],
  ["M9", 160.130, 192.500], ["M9", 160.130, 195.000], ["M9", 160.130, 197.500], ["M9", 160.130, 200.000], ["M9", 160.130, 202.500], ["M9", 160.130, 205.000], ["M9", 160.130, 207.500],
  ["M9", 160.130, 242.500], ["M9", 160.130, 245.000], ["M9", 160.130, 247.500], ["M9", 160.130, 250.000], ["M9", 160.130, 252.500], ["M9", 160.130, 255.000], ["M9", 160.130, 257.500],
  ["M9", 210.130, 42.500], ["M9", 210.130, 45.000], ["M9", 210.130, 47.500], ["M9", 210.130, 50.000], ["M9", 210.130, 52.500], ["M9", 210.130, 55.000], ["M9", 210.130, 57.500],
  ["M9", 210.130, 92.500], ["M9", 210.130, 95.000], ["M9", 210.130, 97.500], ["M9", 210.130, 100.000], ["M9", 210.130, 102.500], ["M9", 210.130, 105.000], ["M9", 210.130, 107.500],
  ["M9", 210.130, 142.500], ["M9", 210.130, 145.000], ["M9", 210.130, 147.500], ["M9", 210.130, 150.000], ["M9", 210.130, 152.500], ["M9", 210.130, 155.000], ["M9", 210.130, 157.500],
  ["M9", 210.130, 192.500], ["M9", 210.130, 195.000], ["M9", 210.130, 197.500], ["M9", 210.130, 200.000], ["M9", 210.130, 202.500], ["M9", 210.130, 205.000], ["M9", 210.130, 207.500],
  ["M9", 210.130, 242.500], ["M9", 210.130, 245.000], ["M9", 210.130, 247.500], ["M9", 210.130, 250.000], ["M9", 210.130, 252.500], ["M9", 210.130, 255.000], ["M9", 210.130, 257.500],
  ["M9", 260.130, 42.500], ["M9", 260.130, 45.000], ["M9", 260.130, 47.500], ["M9", 260.130, 50.000], ["M9", 260.130, 52.500], ["M9", 260.130, 55.000], ["M9", 260.130, 57.500],
  ["M9", 260.130, 92.500], ["M9", 260.130, 95.000], ["M9", 260.130, 97.500], ["M9", 260.130, 100.000], ["M9", 260.130, 102.500], ["M9", 260.130, 105.000], ["M9", 260.130, 107.500],
  ["M9", 260.130, 142.500], ["M9", 260.130, 145.000], ["M9", 260.130, 147.500], ["M9", 260.130, 150.000], ["M9", 260.130, 152.500], ["M9", 260.130, 155.000], ["M9", 260.130, 157.500],
  ["M9", 260.130, 192.500], ["M9", 260.130, 195.000], ["M9", 260.130, 197.500], ["M9", 260.130, 200.000], ["M9", 260.130, 202.500], ["M9", 260.130, 205.000], ["M9", 260.130, 207.500],
  ["M9", 260.130, 242.500], ["M9", 260.130, 245.000], ["M9", 260.130, 247.500], ["M9", 260.130, 250.000], ["M9", 260.130, 252.500], ["M9", 260.130, 255.000], ["M9", 260.130, 257.500],
  ["M9", 310.130, 42.500], ["M9", 310.130, 45.000], ["M9", 310.130, 47.500], ["M9", 310.130, 50.000], ["M9", 310.130, 52.500], ["M9", 310.130, 55.000], ["M9", 310.130, 57.500],
  ["M9", 310.130, 92.500], ["M9", 310.130, 95.000], ["M9", 310.130, 97.500], ["M9", 310.130, 100.000], ["M9", 310.130, 102.500], ["M9", 310.130, 105.000], ["M9", 310.130, 107.500],
  ["M9", 310.130, 142.500], ["M9", 310.130, 145.000], ["M9", 310.130, 147.500], ["M9", 310.130, 150.000], ["M9", 310.130, 152.500], ["M9", 310.130, 155.000], ["M9", 310.130, 157.500],
  ["M9", 310.130, 192.500], ["M9", 310.130, 195.000], ["M9", 310.130, 197.500], ["M9", 310.130, 200.000], ["M9", 310.130, 202.500], ["M9", 310.130, 205.000], ["M9", 310.130, 207.500],
  ["M9", 310.130, 242.500], ["M9", 310.130, 245.000], ["M9", 310.130, 247.500], ["M9", 310.130, 250.000], ["M9", 310.130, 252.500], ["M9", 310.130, 255.000], ["M9", 310.130, 257.500],
  ["M9", 360.130, 42.500], ["M9", 360.130, 45.000], ["M9", 360.130, 47.500], ["M9", 360.130, 50.000], ["M9", 360.130, 52.500], ["M9", 360.130, 55.000], ["M9", 360.130, 57.500],
  ["M9", 360.130, 92.500], ["M9", 360.130, 95.000], ["M9", 360.130, 97.500], ["M9", 360.130, 100.000], ["M9", 360.130, 102.500], ["M9", 360.130, 105.000], ["M9", 360.130, 107.500],
  ["M9", 360.130, 142.500], ["M9", 360.130, 145.000], ["M9", 360.130, 147.500], ["M9", 360.130, 150.000], ["M9", 360.130, 152.500], ["M9", 360.130, 155.000], ["M9", 360.130, 157.500],
  ["M9", 360.130, 192.500], ["M9", 360.130, 195.000], ["M9", 360.130, 197.500], ["M9", 360.130, 200.000], ["M9", 360.130, 202.500], ["M9", 360.130, 205.000], ["M9", 360.130, 207.500],
  ["M9", 360.130, 242.500], ["M9", 360.130, 245.000], ["M9", 360.130, 247.500], ["M9", 360.130, 250.000], ["M9", 360.130, 252.500], ["M9", 360.130, 255.000], ["M9", 360.130, 257.500],
  ["M9", 410.130, 42.500], ["M9", 410.130, 45.000], ["M9", 410.130, 47.500], ["M9", 410.130, 50.000], ["M9", 410.130, 52.500], ["M9", 410.130, 55.000], ["M9", 410.130, 57.500],
  ["M9", 410.130, 92.500], ["M9", 410.130, 95.000], ["M9", 410.130, 97.500], ["M9", 410.130, 100.000], ["M9", 410.130, 102.500], ["M9", 410.130, 105.000], ["M9", 410.130, 107.500],
  ["M9", 410.130, 142.500], ["M9", 410.130, 145.000], ["M9", 410.130, 147.500], ["M9", 410.130, 150.000], ["M9", 410.130, 152.500], ["M9", 410.130, 155.000], ["M9", 410.130, 157.500],
  ["M9", 410.130, 192.500], ["M9", 410.130, 195.000], ["M9", 410.130, 197.500], ["M9", 410.130, 200.000], ["M9", 410.130, 202.500], ["M9", 410.130, 205.000], ["M9", 410.130, 207.500],
  ["M9", 410.130, 242.500], ["M9", 410.130, 245.000], ["M9", 410.130, 247.500], ["M9", 410.130, 250.000], ["M9", 410.130, 252.500], ["M9", 410.130, 255.000], ["M9", 410.130, 257.500],
]

# scan: the lanes come stitched, the top's own flops are swapped and stitched
# by the flow after placement, and its chain outputs gated by scan_en
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for a scan flop and stitches chains 64 to 71 by placement"
