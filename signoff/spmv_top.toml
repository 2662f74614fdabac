include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"

[files]
synth = "build/top/results/asap7/spmv_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/spmv_top/base/6_final.odb"
gds = "build/top/results/asap7/spmv_top/base/6_final.gds"

# The top is fed at the bumps, five points along the M9 strap under each
# 16 um pad, as the power grid script writes them (power_sources.toml).
[power]
mode = "func"
sources.VDD = [
  ["M9", 20.500, 20.500], ["M9", 20.500, 24.500], ["M9", 20.500, 28.500], ["M9", 20.500, 32.500], ["M9", 20.500, 36.500],
  ["M9", 20.500, 70.500], ["M9", 20.500, 74.500], ["M9", 20.500, 78.500], ["M9", 20.500, 82.500], ["M9", 20.500, 86.500],
  ["M9", 20.500, 120.500], ["M9", 20.500, 124.500], ["M9", 20.500, 128.500], ["M9", 20.500, 132.500], ["M9", 20.500, 136.500],
  ["M9", 20.500, 170.500], ["M9", 20.500, 174.500], ["M9", 20.500, 178.500], ["M9", 20.500, 182.500], ["M9", 20.500, 186.500],
  ["M9", 20.500, 220.500], ["M9", 20.500, 224.500], ["M9", 20.500, 228.500], ["M9", 20.500, 232.500], ["M9", 20.500, 236.500],
  ["M9", 20.500, 270.500], ["M9", 20.500, 274.500], ["M9", 20.500, 278.500], ["M9", 20.500, 282.500], ["M9", 20.500, 286.500],
  ["M9", 20.500, 320.500], ["M9", 20.500, 324.500], ["M9", 20.500, 328.500], ["M9", 20.500, 332.500], ["M9", 20.500, 336.500],
  ["M9", 20.500, 370.500], ["M9", 20.500, 374.500], ["M9", 20.500, 378.500], ["M9", 20.500, 382.500], ["M9", 20.500, 386.500],
  ["M9", 70.500, 20.500], ["M9", 70.500, 24.500], ["M9", 70.500, 28.500], ["M9", 70.500, 32.500], ["M9", 70.500, 36.500],
  ["M9", 70.500, 70.500], ["M9", 70.500, 74.500], ["M9", 70.500, 78.500], ["M9", 70.500, 82.500], ["M9", 70.500, 86.500],
  ["M9", 70.500, 120.500], ["M9", 70.500, 124.500], ["M9", 70.500, 128.500], ["M9", 70.500, 132.500], ["M9", 70.500, 136.500],
  ["M9", 70.500, 170.500], ["M9", 70.500, 174.500], ["M9", 70.500, 178.500], ["M9", 70.500, 182.500], ["M9", 70.500, 186.500],
  ["M9", 70.500, 220.500], ["M9", 70.500, 224.500], ["M9", 70.500, 228.500], ["M9", 70.500, 232.500], ["M9", 70.500, 236.500],
  ["M9", 70.500, 270.500], ["M9", 70.500, 274.500], ["M9", 70.500, 278.500], ["M9", 70.500, 282.500], ["M9", 70.500, 286.500],
  ["M9", 70.500, 320.500], ["M9", 70.500, 324.500], ["M9", 70.500, 328.500], ["M9", 70.500, 332.500], ["M9", 70.500, 336.500],
  ["M9", 70.500, 370.500], ["M9", 70.500, 374.500], ["M9", 70.500, 378.500], ["M9", 70.500, 382.500], ["M9", 70.500, 386.500],
  ["M9", 120.500, 20.500], ["M9", 120.500, 24.500], ["M9", 120.500, 28.500], ["M9", 120.500, 32.500], ["M9", 120.500, 36.500],
  ["M9", 120.500, 70.500], ["M9", 120.500, 74.500], ["M9", 120.500, 78.500], ["M9", 120.500, 82.500], ["M9", 120.500, 86.500],
  ["M9", 120.500, 120.500], ["M9", 120.500, 124.500], ["M9", 120.500, 128.500], ["M9", 120.500, 132.500], ["M9", 120.500, 136.500],
  ["M9", 120.500, 170.500], ["M9", 120.500, 174.500], ["M9", 120.500, 178.500], ["M9", 120.500, 182.500], ["M9", 120.500, 186.500],
  ["M9", 120.500, 220.500], ["M9", 120.500, 224.500], ["M9", 120.500, 228.500], ["M9", 120.500, 232.500], ["M9", 120.500, 236.500],
  ["M9", 120.500, 270.500], ["M9", 120.500, 274.500], ["M9", 120.500, 278.500], ["M9", 120.500, 282.500], ["M9", 120.500, 286.500],
  ["M9", 120.500, 320.500], ["M9", 120.500, 324.500], ["M9", 120.500, 328.500], ["M9", 120.500, 332.500], ["M9", 120.500, 336.500],
  ["M9", 120.500, 370.500], ["M9", 120.500, 374.500], ["M9", 120.500, 378.500], ["M9", 120.500, 382.500], ["M9", 120.500, 386.500],
  ["M9", 170.500, 20.500], ["M9", 170.500, 24.500], ["M9", 170.500, 28.500], ["M9", 170.500, 32.500], ["M9", 170.500, 36.500],
  ["M9", 170.500, 70.500], ["M9", 170.500, 74.500], ["M9", 170.500, 78.500], ["M9", 170.500, 82.500], ["M9", 170.500, 86.500],
  ["M9", 170.500, 120.500], ["M9", 170.500, 124.500], ["M9", 170.500, 128.500], ["M9", 170.500, 132.500], ["M9", 170.500, 136.500],
  ["M9", 170.500, 170.500], ["M9", 170.500, 174.500], ["M9", 170.500, 178.500], ["M9", 170.500, 182.500], ["M9", 170.500, 186.500],
  ["M9", 170.500, 220.500], ["M9", 170.500, 224.500], ["M9", 170.500, 228.500], ["M9", 170.500, 232.500], ["M9", 170.500, 236.500],
  ["M9", 170.500, 270.500], ["M9", 170.500, 274.500], ["M9", 170.500, 278.500], ["M9", 170.500, 282.500], ["M9", 170.500, 286.500],
  ["M9", 170.500, 320.500], ["M9", 170.500, 324.500], ["M9", 170.500, 328.500], ["M9", 170.500, 332.500], ["M9", 170.500, 336.500],
  ["M9", 170.500, 370.500], ["M9", 170.500, 374.500], ["M9", 170.500, 378.500], ["M9", 170.500, 382.500], ["M9", 170.500, 386.500],
]
sources.VSS = [
  ["M9", 45.500, 45.500], ["M9", 45.500, 49.500], ["M9", 45.500, 53.500], ["M9", 45.500, 57.500], ["M9", 45.500, 61.500],
  ["M9", 45.500, 95.500], ["M9", 45.500, 99.500], ["M9", 45.500, 103.500], ["M9", 45.500, 107.500], ["M9", 45.500, 111.500],
  ["M9", 45.500, 145.500], ["M9", 45.500, 149.500], ["M9", 45.500, 153.500], ["M9", 45.500, 157.500], ["M9", 45.500, 161.500],
  ["M9", 45.500, 195.500], ["M9", 45.500, 199.500], ["M9", 45.500, 203.500], ["M9", 45.500, 207.500], ["M9", 45.500, 211.500],
  ["M9", 45.500, 245.500], ["M9", 45.500, 249.500], ["M9", 45.500, 253.500], ["M9", 45.500, 257.500], ["M9", 45.500, 261.500],
  ["M9", 45.500, 295.500], ["M9", 45.500, 299.500], ["M9", 45.500, 303.500], ["M9", 45.500, 307.500], ["M9", 45.500, 311.500],
  ["M9", 45.500, 345.500], ["M9", 45.500, 349.500], ["M9", 45.500, 353.500], ["M9", 45.500, 357.500], ["M9", 45.500, 361.500],
  ["M9", 45.500, 395.500], ["M9", 45.500, 399.500], ["M9", 45.500, 403.500], ["M9", 45.500, 407.500], ["M9", 45.500, 411.500],
  ["M9", 95.500, 45.500], ["M9", 95.500, 49.500], ["M9", 95.500, 53.500], ["M9", 95.500, 57.500], ["M9", 95.500, 61.500],
  ["M9", 95.500, 95.500], ["M9", 95.500, 99.500], ["M9", 95.500, 103.500], ["M9", 95.500, 107.500], ["M9", 95.500, 111.500],
  ["M9", 95.500, 145.500], ["M9", 95.500, 149.500], ["M9", 95.500, 153.500], ["M9", 95.500, 157.500], ["M9", 95.500, 161.500],
  ["M9", 95.500, 195.500], ["M9", 95.500, 199.500], ["M9", 95.500, 203.500], ["M9", 95.500, 207.500], ["M9", 95.500, 211.500],
  ["M9", 95.500, 245.500], ["M9", 95.500, 249.500], ["M9", 95.500, 253.500], ["M9", 95.500, 257.500], ["M9", 95.500, 261.500],
  ["M9", 95.500, 295.500], ["M9", 95.500, 299.500], ["M9", 95.500, 303.500], ["M9", 95.500, 307.500], ["M9", 95.500, 311.500],
  ["M9", 95.500, 345.500], ["M9", 95.500, 349.500], ["M9", 95.500, 353.500], ["M9", 95.500, 357.500], ["M9", 95.500, 361.500],
  ["M9", 95.500, 395.500], ["M9", 95.500, 399.500], ["M9", 95.500, 403.500], ["M9", 95.500, 407.500], ["M9", 95.500, 411.500],
  ["M9", 145.500, 45.500], ["M9", 145.500, 49.500], ["M9", 145.500, 53.500], ["M9", 145.500, 57.500], ["M9", 145.500, 61.500],
  ["M9", 145.500, 95.500], ["M9", 145.500, 99.500], ["M9", 145.500, 103.500], ["M9", 145.500, 107.500], ["M9", 145.500, 111.500],
  ["M9", 145.500, 145.500], ["M9", 145.500, 149.500], ["M9", 145.500, 153.500], ["M9", 145.500, 157.500], ["M9", 145.500, 161.500],
  ["M9", 145.500, 195.500], ["M9", 145.500, 199.500], ["M9", 145.500, 203.500], ["M9", 145.500, 207.500], ["M9", 145.500, 211.500],
  ["M9", 145.500, 245.500], ["M9", 145.500, 249.500], ["M9", 145.500, 253.500], ["M9", 145.500, 257.500], ["M9", 145.500, 261.500],
  ["M9", 145.500, 295.500], ["M9", 145.500, 299.500], ["M9", 145.500, 303.500], ["M9", 145.500, 307.500], ["M9", 145.500, 311.500],
  ["M9", 145.500, 345.500], ["M9", 145.500, 349.500], ["M9", 145.500, 353.500], ["M9", 145.500, 357.500], ["M9", 145.500, 361.500],
  ["M9", 145.500, 395.500], ["M9", 145.500, 399.500], ["M9", 145.500, 403.500], ["M9", 145.500, 407.500], ["M9", 145.500, 411.500],
  ["M9", 195.500, 45.500], ["M9", 195.500, 49.500], ["M9", 195.500, 53.500], ["M9", 195.500, 57.500], ["M9", 195.500, 61.500],
  ["M9", 195.500, 95.500], ["M9", 195.500, 99.500], ["M9", 195.500, 103.500], ["M9", 195.500, 107.500], ["M9", 195.500, 111.500],
  ["M9", 195.500, 145.500], ["M9", 195.500, 149.500], ["M9", 195.500, 153.500], ["M9", 195.500, 157.500], ["M9", 195.500, 161.500],
  ["M9", 195.500, 195.500], ["M9", 195.500, 199.500], ["M9", 195.500, 203.500], ["M9", 195.500, 207.500], ["M9", 195.500, 211.500],
  ["M9", 195.500, 245.500], ["M9", 195.500, 249.500], ["M9", 195.500, 253.500], ["M9", 195.500, 257.500], ["M9", 195.500, 261.500],
  ["M9", 195.500, 295.500], ["M9", 195.500, 299.500], ["M9", 195.500, 303.500], ["M9", 195.500, 307.500], ["M9", 195.500, 311.500],
  ["M9", 195.500, 345.500], ["M9", 195.500, 349.500], ["M9", 195.500, 353.500], ["M9", 195.500, 357.500], ["M9", 195.500, 361.500],
  ["M9", 195.500, 395.500], ["M9", 195.500, 399.500], ["M9", 195.500, 403.500], ["M9", 195.500, 407.500], ["M9", 195.500, 411.500],
]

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

# The hardened lane, by the final views that the top's flow reads. Its own
# whole run stands in build/signoff/spmv_lane.
[[macro]]
name = "spmv_lane"
lef = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane.lef"
gds = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane.gds"
lib = { slow = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane_slow.lib", fast = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane_fast.lib", typical = "build/top/lane/results/asap7/spmv_lane/base/spmv_lane_typical.lib" }
report = "build/signoff/spmv_lane/report.json"

[[allow]]
what = "constant_output"
names = ["m_res_tdata[107]", "m_res_tdata[108]", "m_res_tdata[109]", "m_res_tdata[110]", "m_res_tdata[111]",
  "m_res_tdata[112]", "m_res_tdata[113]", "m_res_tdata[114]", "m_res_tdata[115]", "m_res_tdata[116]",
  "m_res_tdata[117]", "m_res_tdata[118]", "m_res_tdata[119]", "m_res_tdata[120]", "m_res_tdata[121]",
  "m_res_tdata[122]", "m_res_tdata[123]", "m_res_tdata[124]", "m_res_tdata[125]", "m_res_tdata[126]",
  "m_res_tdata[127]"]
reason = "the count field is 32 bits wide on the port and a row holds at most 2,047 records, so its bits 31 to 11 are zero"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words and the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["s_nz_tkeep"]
reason = "a record is present or absent as a whole, so only bit 12j of each 12-byte record is read"

# crossings between clk and reg_clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.u_core.acknowledge", "u_regport.u_host.request"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through two-flop reset synchronizers in each domain that uses them"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_host.request_addr", "u_regport.u_host.request_wdata", "u_regport.u_host.request_write"]
reason = "held from before the request rises until the acknowledge is seen, and taken by the core once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_regport.u_core.read_data"]
reason = "held from before the acknowledge rises until the request falls, and taken on the reg_clk side once the synchronized acknowledge rises"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is taken only while scan_en is high, and the functional mode holds scan_en at 0"
