include = "signoff/spmv_lane.limits.toml"
design = "designs/spmv_lane.json"

[files]
synth = "build/lane/results/asap7/spmv_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/spmv_lane/base/6_final.odb"
gds = "build/lane/results/asap7/spmv_lane/base/6_final.gds"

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
