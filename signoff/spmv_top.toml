include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"

[files]
synth = "build/top/results/asap7/spmv_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/spmv_top/base/6_final.odb"
gds = "build/top/results/asap7/spmv_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# the hardened lane, by the views that the top's flow reads
[[macro]]
name = "spmv_lane"
lef = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane.lef"
lib = { slow = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane_slow.lib", fast = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane_fast.lib", typical = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane_typical.lib" }
