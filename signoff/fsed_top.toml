include = "signoff/fsed_top.limits.toml"
design = "designs/fsed_top.json"
# the decks read the lanes' layout too
patience = 3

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
  ["M9", 22.130, 17.500], ["M9", 22.130, 20.000], ["M9", 22.130, 22.500], ["M9", 22.130, 25.000], ["M9", 22.130, 27.500], ["M9", 22.130, 30.000], ["M9", 22.130, 32.500],
  ["M9", 22.130, 67.500], ["M9", 22.130, 70.000], ["M9", 22.130, 72.500], ["M9", 22.130, 75.000], ["M9", 22.130, 77.500], ["M9", 22.130, 80.000], ["M9", 22.130, 82.500],
  ["M9", 22.130, 117.500], ["M9", 22.130, 120.000], ["M9", 22.130, 122.500], ["M9", 22.130, 125.000], ["M9", 22.130, 127.500], ["M9", 22.130, 130.000], ["M9", 22.130, 132.500],
  ["M9", 22.130, 167.500], ["M9", 22.130, 170.000], ["M9", 22.130, 172.500], ["M9", 22.130, 175.000], ["M9", 22.130, 177.500], ["M9", 22.130, 180.000], ["M9", 22.130, 182.500],
  ["M9", 22.130, 217.500], ["M9", 22.130, 220.000], ["M9", 22.130, 222.500], ["M9", 22.130, 225.000], ["M9", 22.130, 227.500], ["M9", 22.130, 230.000], ["M9", 22.130, 232.500],
  ["M9", 72.130, 17.500], ["M9", 72.130, 20.000], ["M9", 72.130, 22.500], ["M9", 72.130, 25.000], ["M9", 72.130, 27.500], ["M9", 72.130, 30.000], ["M9", 72.130, 32.500],
  ["M9", 72.130, 67.500], ["M9", 72.130, 70.000], ["M9", 72.130, 72.500], ["M9", 72.130, 75.000], ["M9", 72.130, 77.500], ["M9", 72.130, 80.000], ["M9", 72.130, 82.500],
  ["M9", 72.130, 117.500], ["M9", 72.130, 120.000], ["M9", 72.130, 122.500], ["M9", 72.130, 125.000], ["M9", 72.130, 127.500], ["M9", 72.130, 130.000], ["M9", 72.130, 132.500],
  ["M9", 72.130, 167.500], ["M9", 72.130, 170.000], ["M9", 72.130, 172.500], ["M9", 72.130, 175.000], ["M9", 72.130, 177.500], ["M9", 72.130, 180.000], ["M9", 72.130, 182.500],
  ["M9", 72.130, 217.500], ["M9", 72.130, 220.000], ["M9", 72.130, 222.500], ["M9", 72.130, 225.000], ["M9", 72.130, 227.500], ["M9", 72.130, 230.000], ["M9", 72.130, 232.500],
  ["M9", 122.130, 17.500], ["M9", 122.130, 20.000], ["M9", 122.130, 22.500], ["M9", 122.130, 25.000], ["M9", 122.130, 27.500], ["M9", 122.130, 30.000], ["M9", 122.130, 32.500],
  ["M9", 122.130, 67.500], ["M9", 122.130, 70.000], ["M9", 122.130, 72.500], ["M9", 122.130, 75.000], ["M9", 122.130, 77.500], ["M9", 122.130, 80.000], ["M9", 122.130, 82.500],
  ["M9", 122.130, 117.500], ["M9", 122.130, 120.000], ["M9", 122.130, 122.500], ["M9", 122.130, 125.000], ["M9", 122.130, 127.500], ["M9", 122.130, 130.000], ["M9", 122.130, 132.500],
  ["M9", 122.130, 167.500], ["M9", 122.130, 170.000], ["M9", 122.130, 172.500], ["M9", 122.130, 175.000], ["M9", 122.130, 177.500], ["M9", 122.130, 180.000], ["M9", 122.130, 182.500],
  ["M9", 122.130, 217.500], ["M9", 122.130, 220.000], ["M9", 122.130, 222.500], ["M9", 122.130, 225.000], ["M9", 122.130, 227.500], ["M9", 122.130, 230.000], ["M9", 122.130, 232.500],
  ["M9", 172.130, 17.500], ["M9", 172.130, 20.000], ["M9", 172.130, 22.500], ["M9", 172.130, 25.000], ["M9", 172.130, 27.500], ["M9", 172.130, 30.000], ["M9", 172.130, 32.500],
  ["M9", 172.130, 67.500], ["M9", 172.130, 70.000], ["M9", 172.130, 72.500], ["M9", 172.130, 75.000], ["M9", 172.130, 77.500], ["M9", 172.130, 80.000], ["M9", 172.130, 82.500],
  ["M9", 172.130, 117.500], ["M9", 172.130, 120.000], ["M9", 172.130, 122.500], ["M9", 172.130, 125.000], ["M9", 172.130, 127.500], ["M9", 172.130, 130.000], ["M9", 172.130, 132.500],
  ["M9", 172.130, 167.500], ["M9", 172.130, 170.000], ["M9", 172.130, 172.500], ["M9", 172.130, 175.000], ["M9", 172.130, 177.500], ["M9", 172.130, 180.000], ["M9", 172.130, 182.500],
  ["M9", 172.130, 217.500], ["M9", 172.130, 220.000], ["M9", 172.130, 222.500], ["M9", 172.130, 225.000], ["M9", 172.130, 227.500], ["M9", 172.130, 230.000], ["M9", 172.130, 232.500],
  ["M9", 222.130, 17.500], ["M9", 222.130, 20.000], ["M9", 222.130, 22.500], ["M9", 222.130, 25.000], ["M9", 222.130, 27.500], ["M9", 222.130, 30.000], ["M9", 222.130, 32.500],
  ["M9", 222.130, 67.500], ["M9", 222.130, 70.000], ["M9", 222.130, 72.500], ["M9", 222.130, 75.000], ["M9", 222.130, 77.500], ["M9", 222.130, 80.000], ["M9", 222.130, 82.500],
  ["M9", 222.130, 117.500], ["M9", 222.130, 120.000], ["M9", 222.130, 122.500], ["M9", 222.130, 125.000], ["M9", 222.130, 127.500], ["M9", 222.130, 130.000], ["M9", 222.130, 132.500],
  ["M9", 222.130, 167.500], ["M9", 222.130, 170.000], ["M9", 222.130, 172.500], ["M9", 222.130, 175.000], ["M9", 222.130, 177.500], ["M9", 222.130, 180.000], ["M9", 222.130, 182.500],
  ["M9", 222.130, 217.500], ["M9", 222.130, 220.000], ["M9", 222.130, 222.500], ["M9", 222.130, 225.000], ["M9", 222.130, 227.500], ["M9", 222.130, 230.000], ["M9", 222.130, 232.500],
  ["M9", 272.130, 17.500], ["M9", 272.130, 20.000], ["M9", 272.130, 22.500], ["M9", 272.130, 25.000], ["M9", 272.130, 27.500], ["M9", 272.130, 30.000], ["M9", 272.130, 32.500],
  ["M9", 272.130, 67.500], ["M9", 272.130, 70.000], ["M9", 272.130, 72.500], ["M9", 272.130, 75.000], ["M9", 272.130, 77.500], ["M9", 272.130, 80.000], ["M9", 272.130, 82.500],
  ["M9", 272.130, 117.500], ["M9", 272.130, 120.000], ["M9", 272.130, 122.500], ["M9", 272.130, 125.000], ["M9", 272.130, 127.500], ["M9", 272.130, 130.000], ["M9", 272.130, 132.500],
  ["M9", 272.130, 167.500], ["M9", 272.130, 170.000], ["M9", 272.130, 172.500], ["M9", 272.130, 175.000], ["M9", 272.130, 177.500], ["M9", 272.130, 180.000], ["M9", 272.130, 182.500],
  ["M9", 272.130, 217.500], ["M9", 272.130, 220.000], ["M9", 272.130, 222.500], ["M9", 272.130, 225.000], ["M9", 272.130, 227.500], ["M9", 272.130, 230.000], ["M9", 272.130, 232.500],
  ["M9", 322.130, 17.500], ["M9", 322.130, 20.000], ["M9", 322.130, 22.500], ["M9", 322.130, 25.000], ["M9", 322.130, 27.500], ["M9", 322.130, 30.000], ["M9", 322.130, 32.500],
  ["M9", 322.130, 67.500], ["M9", 322.130, 70.000], ["M9", 322.130, 72.500], ["M9", 322.130, 75.000], ["M9", 322.130, 77.500], ["M9", 322.130, 80.000], ["M9", 322.130, 82.500],
  ["M9", 322.130, 117.500], ["M9", 322.130, 120.000], ["M9", 322.130, 122.500], ["M9", 322.130, 125.000], ["M9", 322.130, 127.500], ["M9", 322.130, 130.000], ["M9", 322.130, 132.500],
  ["M9", 322.130, 167.500], ["M9", 322.130, 170.000], ["M9", 322.130, 172.500], ["M9", 322.130, 175.000], ["M9", 322.130, 177.500], ["M9", 322.130, 180.000], ["M9", 322.130, 182.500],
  ["M9", 322.130, 217.500], ["M9", 322.130, 220.000], ["M9", 322.130, 222.500], ["M9", 322.130, 225.000], ["M9", 322.130, 227.500], ["M9", 322.130, 230.000], ["M9", 322.130, 232.500],
  ["M9", 372.130, 17.500], ["M9", 372.130, 20.000], ["M9", 372.130, 22.500], ["M9", 372.130, 25.000], ["M9", 372.130, 27.500], ["M9", 372.130, 30.000], ["M9", 372.130, 32.500],
  ["M9", 372.130, 67.500], ["M9", 372.130, 70.000], ["M9", 372.130, 72.500], ["M9", 372.130, 75.000], ["M9", 372.130, 77.500], ["M9", 372.130, 80.000], ["M9", 372.130, 82.500],
  ["M9", 372.130, 117.500], ["M9", 372.130, 120.000], ["M9", 372.130, 122.500], ["M9", 372.130, 125.000], ["M9", 372.130, 127.500], ["M9", 372.130, 130.000], ["M9", 372.130, 132.500],
  ["M9", 372.130, 167.500], ["M9", 372.130, 170.000], ["M9", 372.130, 172.500], ["M9", 372.130, 175.000], ["M9", 372.130, 177.500], ["M9", 372.130, 180.000], ["M9", 372.130, 182.500],
  ["M9", 372.130, 217.500], ["M9", 372.130, 220.000], ["M9", 372.130, 222.500], ["M9", 372.130, 225.000], ["M9", 372.130, 227.500], ["M9", 372.130, 230.000], ["M9", 372.130, 232.500],
]
# VSS: 40 bump sites in 8 columns
sources.VSS = [
  ["M9", 27.130, 42.500], ["M9", 27.130, 45.000], ["M9", 27.130, 47.500], ["M9", 27.130, 50.000], ["M9", 27.130, 52.500], ["M9", 27.130, 55.000], ["M9", 27.130, 57.500],
  ["M9", 27.130, 92.500], ["M9", 27.130, 95.000], ["M9", 27.130, 97.500], ["M9", 27.130, 100.000], ["M9", 27.130, 102.500], ["M9", 27.130, 105.000], ["M9", 27.130, 107.500],
  ["M9", 27.130, 142.500], ["M9", 27.130, 145.000], ["M9", 27.130, 147.500], ["M9", 27.130, 150.000], ["M9", 27.130, 152.500], ["M9", 27.130, 155.000], ["M9", 27.130, 157.500],
  ["M9", 27.130, 192.500], ["M9", 27.130, 195.000], ["M9", 27.130, 197.500], ["M9", 27.130, 200.000], ["M9", 27.130, 202.500], ["M9", 27.130, 205.000], ["M9", 27.130, 207.500],
  ["M9", 27.130, 242.500], ["M9", 27.130, 245.000], ["M9", 27.130, 247.500], ["M9", 27.130, 250.000], ["M9", 27.130, 252.500], ["M9", 27.130, 255.000], ["M9", 27.130, 257.500],
  ["M9", 77.130, 42.500], ["M9", 77.130, 45.000], ["M9", 77.130, 47.500], ["M9", 77.130, 50.000], ["M9", 77.130, 52.500], ["M9", 77.130, 55.000], ["M9", 77.130, 57.500],
  ["M9", 77.130, 92.500], ["M9", 77.130, 95.000], ["M9", 77.130, 97.500], ["M9", 77.130, 100.000], ["M9", 77.130, 102.500], ["M9", 77.130, 105.000], ["M9", 77.130, 107.500],
  ["M9", 77.130, 142.500], ["M9", 77.130, 145.000], ["M9", 77.130, 147.500], ["M9", 77.130, 150.000], ["M9", 77.130, 152.500], ["M9", 77.130, 155.000], ["M9", 77.130, 157.500],
  ["M9", 77.130, 192.500], ["M9", 77.130, 195.000], ["M9", 77.130, 197.500], ["M9", 77.130, 200.000], ["M9", 77.130, 202.500], ["M9", 77.130, 205.000], ["M9", 77.130, 207.500],
  ["M9", 77.130, 242.500], ["M9", 77.130, 245.000], ["M9", 77.130, 247.500], ["M9", 77.130, 250.000], ["M9", 77.130, 252.500], ["M9", 77.130, 255.000], ["M9", 77.130, 257.500],
  ["M9", 127.130, 42.500], ["M9", 127.130, 45.000], ["M9", 127.130, 47.500], ["M9", 127.130, 50.000], ["M9", 127.130, 52.500], ["M9", 127.130, 55.000], ["M9", 127.130, 57.500],
  ["M9", 127.130, 92.500], ["M9", 127.130, 95.000], ["M9", 127.130, 97.500], ["M9", 127.130, 100.000], ["M9", 127.130, 102.500], ["M9", 127.130, 105.000], ["M9", 127.130, 107.500],
  ["M9", 127.130, 142.500], ["M9", 127.130, 145.000], ["M9", 127.130, 147.500], ["M9", 127.130, 150.000], ["M9", 127.130, 152.500], ["M9", 127.130, 155.000], ["M9", 127.130, 157.500],
  ["M9", 127.130, 192.500], ["M9", 127.130, 195.000], ["M9", 127.130, 197.500], ["M9", 127.130, 200.000], ["M9", 127.130, 202.500], ["M9", 127.130, 205.000], ["M9", 127.130, 207.500],
  ["M9", 127.130, 242.500], ["M9", 127.130, 245.000], ["M9", 127.130, 247.500], ["M9", 127.130, 250.000], ["M9", 127.130, 252.500], ["M9", 127.130, 255.000], ["M9", 127.130, 257.500],
  ["M9", 177.130, 42.500], ["M9", 177.130, 45.000], ["M9", 177.130, 47.500], ["M9", 177.130, 50.000], ["M9", 177.130, 52.500], ["M9", 177.130, 55.000], ["M9", 177.130, 57.500],
  ["M9", 177.130, 92.500], ["M9", 177.130, 95.000], ["M9", 177.130, 97.500], ["M9", 177.130, 100.000], ["M9", 177.130, 102.500], ["M9", 177.130, 105.000], ["M9", 177.130, 107.500],
  ["M9", 177.130, 142.500], ["M9", 177.130, 145.000], ["M9", 177.130, 147.500], ["M9", 177.130, 150.000], ["M9", 177.130, 152.500], ["M9", 177.130, 155.000], ["M9", 177.130, 157.500],
  ["M9", 177.130, 192.500], ["M9", 177.130, 195.000], ["M9", 177.130, 197.500], ["M9", 177.130, 200.000], ["M9", 177.130, 202.500], ["M9", 177.130, 205.000], ["M9", 177.130, 207.500],
  ["M9", 177.130, 242.500], ["M9", 177.130, 245.000], ["M9", 177.130, 247.500], ["M9", 177.130, 250.000], ["M9", 177.130, 252.500], ["M9", 177.130, 255.000], ["M9", 177.130, 257.500],
  ["M9", 227.130, 42.500], ["M9", 227.130, 45.000], ["M9", 227.130, 47.500], ["M9", 227.130, 50.000], ["M9", 227.130, 52.500], ["M9", 227.130, 55.000], ["M9", 227.130, 57.500],
  ["M9", 227.130, 92.500], ["M9", 227.130, 95.000], ["M9", 227.130, 97.500], ["M9", 227.130, 100.000], ["M9", 227.130, 102.500], ["M9", 227.130, 105.000], ["M9", 227.130, 107.500],
  ["M9", 227.130, 142.500], ["M9", 227.130, 145.000], ["M9", 227.130, 147.500], ["M9", 227.130, 150.000], ["M9", 227.130, 152.500], ["M9", 227.130, 155.000], ["M9", 227.130, 157.500],
  ["M9", 227.130, 192.500], ["M9", 227.130, 195.000], ["M9", 227.130, 197.500], ["M9", 227.130, 200.000], ["M9", 227.130, 202.500], ["M9", 227.130, 205.000], ["M9", 227.130, 207.500],
  ["M9", 227.130, 242.500], ["M9", 227.130, 245.000], ["M9", 227.130, 247.500], ["M9", 227.130, 250.000], ["M9", 227.130, 252.500], ["M9", 227.130, 255.000], ["M9", 227.130, 257.500],
  ["M9", 277.130, 42.500], ["M9", 277.130, 45.000], ["M9", 277.130, 47.500], ["M9", 277.130, 50.000], ["M9", 277.130, 52.500], ["M9", 277.130, 55.000], ["M9", 277.130, 57.500],
  ["M9", 277.130, 92.500], ["M9", 277.130, 95.000], ["M9", 277.130, 97.500], ["M9", 277.130, 100.000], ["M9", 277.130, 102.500], ["M9", 277.130, 105.000], ["M9", 277.130, 107.500],
  ["M9", 277.130, 142.500], ["M9", 277.130, 145.000], ["M9", 277.130, 147.500], ["M9", 277.130, 150.000], ["M9", 277.130, 152.500], ["M9", 277.130, 155.000], ["M9", 277.130, 157.500],
  ["M9", 277.130, 192.500], ["M9", 277.130, 195.000], ["M9", 277.130, 197.500], ["M9", 277.130, 200.000], ["M9", 277.130, 202.500], ["M9", 277.130, 205.000], ["M9", 277.130, 207.500],
  ["M9", 277.130, 242.500], ["M9", 277.130, 245.000], ["M9", 277.130, 247.500], ["M9", 277.130, 250.000], ["M9", 277.130, 252.500], ["M9", 277.130, 255.000], ["M9", 277.130, 257.500],
  ["M9", 327.130, 42.500], ["M9", 327.130, 45.000], ["M9", 327.130, 47.500], ["M9", 327.130, 50.000], ["M9", 327.130, 52.500], ["M9", 327.130, 55.000], ["M9", 327.130, 57.500],
  ["M9", 327.130, 92.500], ["M9", 327.130, 95.000], ["M9", 327.130, 97.500], ["M9", 327.130, 100.000], ["M9", 327.130, 102.500], ["M9", 327.130, 105.000], ["M9", 327.130, 107.500],
  ["M9", 327.130, 142.500], ["M9", 327.130, 145.000], ["M9", 327.130, 147.500], ["M9", 327.130, 150.000], ["M9", 327.130, 152.500], ["M9", 327.130, 155.000], ["M9", 327.130, 157.500],
  ["M9", 327.130, 192.500], ["M9", 327.130, 195.000], ["M9", 327.130, 197.500], ["M9", 327.130, 200.000], ["M9", 327.130, 202.500], ["M9", 327.130, 205.000], ["M9", 327.130, 207.500],
  ["M9", 327.130, 242.500], ["M9", 327.130, 245.000], ["M9", 327.130, 247.500], ["M9", 327.130, 250.000], ["M9", 327.130, 252.500], ["M9", 327.130, 255.000], ["M9", 327.130, 257.500],
  ["M9", 377.130, 42.500], ["M9", 377.130, 45.000], ["M9", 377.130, 47.500], ["M9", 377.130, 50.000], ["M9", 377.130, 52.500], ["M9", 377.130, 55.000], ["M9", 377.130, 57.500],
  ["M9", 377.130, 92.500], ["M9", 377.130, 95.000], ["M9", 377.130, 97.500], ["M9", 377.130, 100.000], ["M9", 377.130, 102.500], ["M9", 377.130, 105.000], ["M9", 377.130, 107.500],
  ["M9", 377.130, 142.500], ["M9", 377.130, 145.000], ["M9", 377.130, 147.500], ["M9", 377.130, 150.000], ["M9", 377.130, 152.500], ["M9", 377.130, 155.000], ["M9", 377.130, 157.500],
  ["M9", 377.130, 192.500], ["M9", 377.130, 195.000], ["M9", 377.130, 197.500], ["M9", 377.130, 200.000], ["M9", 377.130, 202.500], ["M9", 377.130, 205.000], ["M9", 377.130, 207.500],
  ["M9", 377.130, 242.500], ["M9", 377.130, 245.000], ["M9", 377.130, 247.500], ["M9", 377.130, 250.000], ["M9", 377.130, 252.500], ["M9", 377.130, 255.000], ["M9", 377.130, 257.500],
]

# scan: the lanes come stitched, the top's own flops are swapped and stitched
# by the flow after placement, and its chain outputs gated by scan_en
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop of the top for a scan flop and stitches chains 64 to 71 by placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register and table entry is a whole 32-bit word, so the byte offset is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the widest writable field is the 27-bit table codeword and ECC_FLIP mask, so bits 31:27 of a write are ignored"

# APB and core crossings: a four-phase handshake of levels through two-flop
# synchronizers, with the fields held stable while a level is high
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_regs.acknowledge", "u_regs.irq_core", "lane_rst_n"]
reason = "request and acknowledge levels of the handshake, the interrupt level and the core reset state, each into a sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_addr"]
to = ["u_regs.command_write", "u_regs.command_wdata", "u_regs.command_addr"]
reason = "held by the bridge while its request level is high; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_error", "u_regs.response_data"]
to = ["u_apb_bridge.apb_pslverr", "u_apb_bridge.apb_prdata"]
reason = "held by the core while its acknowledge level is high; the bridge loads them on the synchronized acknowledge"

# asynchronous reset ports, each into the reset synchronizer of its domain
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first"]
reason = "core reset port into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_bridge.u_reset_sync.first"]
reason = "APB reset port into its two-flop reset synchronizer"
