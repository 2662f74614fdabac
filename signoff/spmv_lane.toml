include = "signoff/spmv_lane.limits.toml"
design = "designs/spmv_lane.json"

[files]
synth = "build/lane/results/asap7/spmv_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/spmv_lane/base/6_final.odb"
gds = "build/lane/results/asap7/spmv_lane/base/6_final.gds"

# The lane is fed where the top's M7 straps cross its M6 straps: VDD at
# 7.664 + 10.8k um and VSS at 2.264 + 10.8k um from the lane's west edge,
# with the lane at x = 44.016 um in the top.
[power]
mode = "func"
sources.VDD = [
  ["M6", 7.664, 2.265], ["M6", 18.464, 2.265], ["M6", 29.264, 2.265], ["M6", 40.064, 2.265], ["M6", 50.864, 2.265], ["M6", 61.664, 2.265], ["M6", 72.464, 2.265], ["M6", 83.264, 2.265], ["M6", 94.064, 2.265], ["M6", 104.864, 2.265], ["M6", 115.664, 2.265], ["M6", 126.464, 2.265], ["M6", 137.264, 2.265],
  ["M6", 7.664, 7.665], ["M6", 18.464, 7.665], ["M6", 29.264, 7.665], ["M6", 40.064, 7.665], ["M6", 50.864, 7.665], ["M6", 61.664, 7.665], ["M6", 72.464, 7.665], ["M6", 83.264, 7.665], ["M6", 94.064, 7.665], ["M6", 104.864, 7.665], ["M6", 115.664, 7.665], ["M6", 126.464, 7.665], ["M6", 137.264, 7.665],
  ["M6", 7.664, 13.065], ["M6", 18.464, 13.065], ["M6", 29.264, 13.065], ["M6", 40.064, 13.065], ["M6", 50.864, 13.065], ["M6", 61.664, 13.065], ["M6", 72.464, 13.065], ["M6", 83.264, 13.065], ["M6", 94.064, 13.065], ["M6", 104.864, 13.065], ["M6", 115.664, 13.065], ["M6", 126.464, 13.065], ["M6", 137.264, 13.065],
  ["M6", 7.664, 18.465], ["M6", 18.464, 18.465], ["M6", 29.264, 18.465], ["M6", 40.064, 18.465], ["M6", 50.864, 18.465], ["M6", 61.664, 18.465], ["M6", 72.464, 18.465], ["M6", 83.264, 18.465], ["M6", 94.064, 18.465], ["M6", 104.864, 18.465], ["M6", 115.664, 18.465], ["M6", 126.464, 18.465], ["M6", 137.264, 18.465],
  ["M6", 7.664, 23.865], ["M6", 18.464, 23.865], ["M6", 29.264, 23.865], ["M6", 40.064, 23.865], ["M6", 50.864, 23.865], ["M6", 61.664, 23.865], ["M6", 72.464, 23.865], ["M6", 83.264, 23.865], ["M6", 94.064, 23.865], ["M6", 104.864, 23.865], ["M6", 115.664, 23.865], ["M6", 126.464, 23.865], ["M6", 137.264, 23.865],
  ["M6", 7.664, 29.265], ["M6", 18.464, 29.265], ["M6", 29.264, 29.265], ["M6", 40.064, 29.265], ["M6", 50.864, 29.265], ["M6", 61.664, 29.265], ["M6", 72.464, 29.265], ["M6", 83.264, 29.265], ["M6", 94.064, 29.265], ["M6", 104.864, 29.265], ["M6", 115.664, 29.265], ["M6", 126.464, 29.265], ["M6", 137.264, 29.265],
  ["M6", 7.664, 34.665], ["M6", 18.464, 34.665], ["M6", 29.264, 34.665], ["M6", 40.064, 34.665], ["M6", 50.864, 34.665], ["M6", 61.664, 34.665], ["M6", 72.464, 34.665], ["M6", 83.264, 34.665], ["M6", 94.064, 34.665], ["M6", 104.864, 34.665], ["M6", 115.664, 34.665], ["M6", 126.464, 34.665], ["M6", 137.264, 34.665],
  ["M6", 7.664, 40.065], ["M6", 18.464, 40.065], ["M6", 29.264, 40.065], ["M6", 40.064, 40.065], ["M6", 50.864, 40.065], ["M6", 61.664, 40.065], ["M6", 72.464, 40.065], ["M6", 83.264, 40.065], ["M6", 94.064, 40.065], ["M6", 104.864, 40.065], ["M6", 115.664, 40.065], ["M6", 126.464, 40.065], ["M6", 137.264, 40.065],
  ["M6", 7.664, 45.465], ["M6", 18.464, 45.465], ["M6", 29.264, 45.465], ["M6", 40.064, 45.465], ["M6", 50.864, 45.465], ["M6", 61.664, 45.465], ["M6", 72.464, 45.465], ["M6", 83.264, 45.465], ["M6", 94.064, 45.465], ["M6", 104.864, 45.465], ["M6", 115.664, 45.465], ["M6", 126.464, 45.465], ["M6", 137.264, 45.465],
  ["M6", 7.664, 50.865], ["M6", 18.464, 50.865], ["M6", 29.264, 50.865], ["M6", 40.064, 50.865], ["M6", 50.864, 50.865], ["M6", 61.664, 50.865], ["M6", 72.464, 50.865], ["M6", 83.264, 50.865], ["M6", 94.064, 50.865], ["M6", 104.864, 50.865], ["M6", 115.664, 50.865], ["M6", 126.464, 50.865], ["M6", 137.264, 50.865],
  ["M6", 7.664, 56.265], ["M6", 18.464, 56.265], ["M6", 29.264, 56.265], ["M6", 40.064, 56.265], ["M6", 50.864, 56.265], ["M6", 61.664, 56.265], ["M6", 72.464, 56.265], ["M6", 83.264, 56.265], ["M6", 94.064, 56.265], ["M6", 104.864, 56.265], ["M6", 115.664, 56.265], ["M6", 126.464, 56.265], ["M6", 137.264, 56.265],
  ["M6", 7.664, 61.665], ["M6", 18.464, 61.665], ["M6", 29.264, 61.665], ["M6", 40.064, 61.665], ["M6", 50.864, 61.665], ["M6", 61.664, 61.665], ["M6", 72.464, 61.665], ["M6", 83.264, 61.665], ["M6", 94.064, 61.665], ["M6", 104.864, 61.665], ["M6", 115.664, 61.665], ["M6", 126.464, 61.665], ["M6", 137.264, 61.665],
  ["M6", 7.664, 67.065], ["M6", 18.464, 67.065], ["M6", 29.264, 67.065], ["M6", 40.064, 67.065], ["M6", 50.864, 67.065], ["M6", 61.664, 67.065], ["M6", 72.464, 67.065], ["M6", 83.264, 67.065], ["M6", 94.064, 67.065], ["M6", 104.864, 67.065], ["M6", 115.664, 67.065], ["M6", 126.464, 67.065], ["M6", 137.264, 67.065],
  ["M6", 7.664, 72.465], ["M6", 18.464, 72.465], ["M6", 29.264, 72.465], ["M6", 40.064, 72.465], ["M6", 50.864, 72.465], ["M6", 61.664, 72.465], ["M6", 72.464, 72.465], ["M6", 83.264, 72.465], ["M6", 94.064, 72.465], ["M6", 104.864, 72.465], ["M6", 115.664, 72.465], ["M6", 126.464, 72.465], ["M6", 137.264, 72.465],
  ["M6", 7.664, 77.865], ["M6", 18.464, 77.865], ["M6", 29.264, 77.865], ["M6", 40.064, 77.865], ["M6", 50.864, 77.865], ["M6", 61.664, 77.865], ["M6", 72.464, 77.865], ["M6", 83.264, 77.865], ["M6", 94.064, 77.865], ["M6", 104.864, 77.865], ["M6", 115.664, 77.865], ["M6", 126.464, 77.865], ["M6", 137.264, 77.865],
  ["M6", 7.664, 83.265], ["M6", 18.464, 83.265], ["M6", 29.264, 83.265], ["M6", 40.064, 83.265], ["M6", 50.864, 83.265], ["M6", 61.664, 83.265], ["M6", 72.464, 83.265], ["M6", 83.264, 83.265], ["M6", 94.064, 83.265], ["M6", 104.864, 83.265], ["M6", 115.664, 83.265], ["M6", 126.464, 83.265], ["M6", 137.264, 83.265],
  ["M6", 7.664, 88.665], ["M6", 18.464, 88.665], ["M6", 29.264, 88.665], ["M6", 40.064, 88.665], ["M6", 50.864, 88.665], ["M6", 61.664, 88.665], ["M6", 72.464, 88.665], ["M6", 83.264, 88.665], ["M6", 94.064, 88.665], ["M6", 104.864, 88.665], ["M6", 115.664, 88.665], ["M6", 126.464, 88.665], ["M6", 137.264, 88.665],
]
sources.VSS = [
  ["M6", 2.264, 1.593], ["M6", 13.064, 1.593], ["M6", 23.864, 1.593], ["M6", 34.664, 1.593], ["M6", 45.464, 1.593], ["M6", 56.264, 1.593], ["M6", 67.064, 1.593], ["M6", 77.864, 1.593], ["M6", 88.664, 1.593], ["M6", 99.464, 1.593], ["M6", 110.264, 1.593], ["M6", 121.064, 1.593], ["M6", 131.864, 1.593],
  ["M6", 2.264, 6.993], ["M6", 13.064, 6.993], ["M6", 23.864, 6.993], ["M6", 34.664, 6.993], ["M6", 45.464, 6.993], ["M6", 56.264, 6.993], ["M6", 67.064, 6.993], ["M6", 77.864, 6.993], ["M6", 88.664, 6.993], ["M6", 99.464, 6.993], ["M6", 110.264, 6.993], ["M6", 121.064, 6.993], ["M6", 131.864, 6.993],
  ["M6", 2.264, 12.393], ["M6", 13.064, 12.393], ["M6", 23.864, 12.393], ["M6", 34.664, 12.393], ["M6", 45.464, 12.393], ["M6", 56.264, 12.393], ["M6", 67.064, 12.393], ["M6", 77.864, 12.393], ["M6", 88.664, 12.393], ["M6", 99.464, 12.393], ["M6", 110.264, 12.393], ["M6", 121.064, 12.393], ["M6", 131.864, 12.393],
  ["M6", 2.264, 17.793], ["M6", 13.064, 17.793], ["M6", 23.864, 17.793], ["M6", 34.664, 17.793], ["M6", 45.464, 17.793], ["M6", 56.264, 17.793], ["M6", 67.064, 17.793], ["M6", 77.864, 17.793], ["M6", 88.664, 17.793], ["M6", 99.464, 17.793], ["M6", 110.264, 17.793], ["M6", 121.064, 17.793], ["M6", 131.864, 17.793],
  ["M6", 2.264, 23.193], ["M6", 13.064, 23.193], ["M6", 23.864, 23.193], ["M6", 34.664, 23.193], ["M6", 45.464, 23.193], ["M6", 56.264, 23.193], ["M6", 67.064, 23.193], ["M6", 77.864, 23.193], ["M6", 88.664, 23.193], ["M6", 99.464, 23.193], ["M6", 110.264, 23.193], ["M6", 121.064, 23.193], ["M6", 131.864, 23.193],
  ["M6", 2.264, 28.593], ["M6", 13.064, 28.593], ["M6", 23.864, 28.593], ["M6", 34.664, 28.593], ["M6", 45.464, 28.593], ["M6", 56.264, 28.593], ["M6", 67.064, 28.593], ["M6", 77.864, 28.593], ["M6", 88.664, 28.593], ["M6", 99.464, 28.593], ["M6", 110.264, 28.593], ["M6", 121.064, 28.593], ["M6", 131.864, 28.593],
  ["M6", 2.264, 33.993], ["M6", 13.064, 33.993], ["M6", 23.864, 33.993], ["M6", 34.664, 33.993], ["M6", 45.464, 33.993], ["M6", 56.264, 33.993], ["M6", 67.064, 33.993], ["M6", 77.864, 33.993], ["M6", 88.664, 33.993], ["M6", 99.464, 33.993], ["M6", 110.264, 33.993], ["M6", 121.064, 33.993], ["M6", 131.864, 33.993],
  ["M6", 2.264, 39.393], ["M6", 13.064, 39.393], ["M6", 23.864, 39.393], ["M6", 34.664, 39.393], ["M6", 45.464, 39.393], ["M6", 56.264, 39.393], ["M6", 67.064, 39.393], ["M6", 77.864, 39.393], ["M6", 88.664, 39.393], ["M6", 99.464, 39.393], ["M6", 110.264, 39.393], ["M6", 121.064, 39.393], ["M6", 131.864, 39.393],
  ["M6", 2.264, 44.793], ["M6", 13.064, 44.793], ["M6", 23.864, 44.793], ["M6", 34.664, 44.793], ["M6", 45.464, 44.793], ["M6", 56.264, 44.793], ["M6", 67.064, 44.793], ["M6", 77.864, 44.793], ["M6", 88.664, 44.793], ["M6", 99.464, 44.793], ["M6", 110.264, 44.793], ["M6", 121.064, 44.793], ["M6", 131.864, 44.793],
  ["M6", 2.264, 50.193], ["M6", 13.064, 50.193], ["M6", 23.864, 50.193], ["M6", 34.664, 50.193], ["M6", 45.464, 50.193], ["M6", 56.264, 50.193], ["M6", 67.064, 50.193], ["M6", 77.864, 50.193], ["M6", 88.664, 50.193], ["M6", 99.464, 50.193], ["M6", 110.264, 50.193], ["M6", 121.064, 50.193], ["M6", 131.864, 50.193],
  ["M6", 2.264, 55.593], ["M6", 13.064, 55.593], ["M6", 23.864, 55.593], ["M6", 34.664, 55.593], ["M6", 45.464, 55.593], ["M6", 56.264, 55.593], ["M6", 67.064, 55.593], ["M6", 77.864, 55.593], ["M6", 88.664, 55.593], ["M6", 99.464, 55.593], ["M6", 110.264, 55.593], ["M6", 121.064, 55.593], ["M6", 131.864, 55.593],
  ["M6", 2.264, 60.993], ["M6", 13.064, 60.993], ["M6", 23.864, 60.993], ["M6", 34.664, 60.993], ["M6", 45.464, 60.993], ["M6", 56.264, 60.993], ["M6", 67.064, 60.993], ["M6", 77.864, 60.993], ["M6", 88.664, 60.993], ["M6", 99.464, 60.993], ["M6", 110.264, 60.993], ["M6", 121.064, 60.993], ["M6", 131.864, 60.993],
  ["M6", 2.264, 66.393], ["M6", 13.064, 66.393], ["M6", 23.864, 66.393], ["M6", 34.664, 66.393], ["M6", 45.464, 66.393], ["M6", 56.264, 66.393], ["M6", 67.064, 66.393], ["M6", 77.864, 66.393], ["M6", 88.664, 66.393], ["M6", 99.464, 66.393], ["M6", 110.264, 66.393], ["M6", 121.064, 66.393], ["M6", 131.864, 66.393],
  ["M6", 2.264, 71.793], ["M6", 13.064, 71.793], ["M6", 23.864, 71.793], ["M6", 34.664, 71.793], ["M6", 45.464, 71.793], ["M6", 56.264, 71.793], ["M6", 67.064, 71.793], ["M6", 77.864, 71.793], ["M6", 88.664, 71.793], ["M6", 99.464, 71.793], ["M6", 110.264, 71.793], ["M6", 121.064, 71.793], ["M6", 131.864, 71.793],
  ["M6", 2.264, 77.193], ["M6", 13.064, 77.193], ["M6", 23.864, 77.193], ["M6", 34.664, 77.193], ["M6", 45.464, 77.193], ["M6", 56.264, 77.193], ["M6", 67.064, 77.193], ["M6", 77.864, 77.193], ["M6", 88.664, 77.193], ["M6", 99.464, 77.193], ["M6", 110.264, 77.193], ["M6", 121.064, 77.193], ["M6", 131.864, 77.193],
  ["M6", 2.264, 82.593], ["M6", 13.064, 82.593], ["M6", 23.864, 82.593], ["M6", 34.664, 82.593], ["M6", 45.464, 82.593], ["M6", 56.264, 82.593], ["M6", 67.064, 82.593], ["M6", 77.864, 82.593], ["M6", 88.664, 82.593], ["M6", 99.464, 82.593], ["M6", 110.264, 82.593], ["M6", 121.064, 82.593], ["M6", 131.864, 82.593],
  ["M6", 2.264, 87.993], ["M6", 13.064, 87.993], ["M6", 23.864, 87.993], ["M6", 34.664, 87.993], ["M6", 45.464, 87.993], ["M6", 56.264, 87.993], ["M6", 67.064, 87.993], ["M6", 77.864, 87.993], ["M6", 88.664, 87.993], ["M6", 99.464, 87.993], ["M6", 110.264, 87.993], ["M6", 121.064, 87.993], ["M6", 131.864, 87.993],
]

[[mode]]
name = "func"
sdc = ["constraints/spmv_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# the top's macros, for the bench that tests the lane where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

# lane port budgets, from the top's floorplan: every lane port is driven or
# sampled by a top register within about 60 um (doc/plan.rst, Budgets)
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.03, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.03, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
