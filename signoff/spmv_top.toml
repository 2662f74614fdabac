include = "signoff/spmv_top.limits.toml"
design = "designs/spmv_top.json"

[files]
synth = "build/top/results/asap7/spmv_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/spmv_top/skew/6_final.odb"
gds = "build/top/results/asap7/spmv_top/skew/6_final.gds"

# The top is fed at the bumps, four points along each of the six M9 straps
# under each 16 um pad. flow/top/pdn.tcl writes them (power_sources.toml) and
# make top-power-sources copies them here.
[power]
mode = "func"
sources.VDD = [
  ["M9", 12.900, 22.500], ["M9", 12.900, 26.500], ["M9", 12.900, 30.500], ["M9", 12.900, 34.500], ["M9", 15.940, 22.500], ["M9", 15.940, 26.500], ["M9", 15.940, 30.500], ["M9", 15.940, 34.500], ["M9", 18.980, 22.500], ["M9", 18.980, 26.500], ["M9", 18.980, 30.500], ["M9", 18.980, 34.500], ["M9", 22.020, 22.500], ["M9", 22.020, 26.500], ["M9", 22.020, 30.500], ["M9", 22.020, 34.500], ["M9", 25.060, 22.500], ["M9", 25.060, 26.500], ["M9", 25.060, 30.500], ["M9", 25.060, 34.500], ["M9", 28.100, 22.500], ["M9", 28.100, 26.500], ["M9", 28.100, 30.500], ["M9", 28.100, 34.500],
  ["M9", 12.900, 72.500], ["M9", 12.900, 76.500], ["M9", 12.900, 80.500], ["M9", 12.900, 84.500], ["M9", 15.940, 72.500], ["M9", 15.940, 76.500], ["M9", 15.940, 80.500], ["M9", 15.940, 84.500], ["M9", 18.980, 72.500], ["M9", 18.980, 76.500], ["M9", 18.980, 80.500], ["M9", 18.980, 84.500], ["M9", 22.020, 72.500], ["M9", 22.020, 76.500], ["M9", 22.020, 80.500], ["M9", 22.020, 84.500], ["M9", 25.060, 72.500], ["M9", 25.060, 76.500], ["M9", 25.060, 80.500], ["M9", 25.060, 84.500], ["M9", 28.100, 72.500], ["M9", 28.100, 76.500], ["M9", 28.100, 80.500], ["M9", 28.100, 84.500],
  ["M9", 12.900, 122.500], ["M9", 12.900, 126.500], ["M9", 12.900, 130.500], ["M9", 12.900, 134.500], ["M9", 15.940, 122.500], ["M9", 15.940, 126.500], ["M9", 15.940, 130.500], ["M9", 15.940, 134.500], ["M9", 18.980, 122.500], ["M9", 18.980, 126.500], ["M9", 18.980, 130.500], ["M9", 18.980, 134.500], ["M9", 22.020, 122.500], ["M9", 22.020, 126.500], ["M9", 22.020, 130.500], ["M9", 22.020, 134.500], ["M9", 25.060, 122.500], ["M9", 25.060, 126.500], ["M9", 25.060, 130.500], ["M9", 25.060, 134.500], ["M9", 28.100, 122.500], ["M9", 28.100, 126.500], ["M9", 28.100, 130.500], ["M9", 28.100, 134.500],
  ["M9", 12.900, 172.500], ["M9", 12.900, 176.500], ["M9", 12.900, 180.500], ["M9", 12.900, 184.500], ["M9", 15.940, 172.500], ["M9", 15.940, 176.500], ["M9", 15.940, 180.500], ["M9", 15.940, 184.500], ["M9", 18.980, 172.500], ["M9", 18.980, 176.500], ["M9", 18.980, 180.500], ["M9", 18.980, 184.500], ["M9", 22.020, 172.500], ["M9", 22.020, 176.500], ["M9", 22.020, 180.500], ["M9", 22.020, 184.500], ["M9", 25.060, 172.500], ["M9", 25.060, 176.500], ["M9", 25.060, 180.500], ["M9", 25.060, 184.500], ["M9", 28.100, 172.500], ["M9", 28.100, 176.500], ["M9", 28.100, 180.500], ["M9", 28.100, 184.500],
  ["M9", 12.900, 222.500], ["M9", 12.900, 226.500], ["M9", 12.900, 230.500], ["M9", 12.900, 234.500], ["M9", 15.940, 222.500], ["M9", 15.940, 226.500], ["M9", 15.940, 230.500], ["M9", 15.940, 234.500], ["M9", 18.980, 222.500], ["M9", 18.980, 226.500], ["M9", 18.980, 230.500], ["M9", 18.980, 234.500], ["M9", 22.020, 222.500], ["M9", 22.020, 226.500], ["M9", 22.020, 230.500], ["M9", 22.020, 234.500], ["M9", 25.060, 222.500], ["M9", 25.060, 226.500], ["M9", 25.060, 230.500], ["M9", 25.060, 234.500], ["M9", 28.100, 222.500], ["M9", 28.100, 226.500], ["M9", 28.100, 230.500], ["M9", 28.100, 234.500],
  ["M9", 12.900, 272.500], ["M9", 12.900, 276.500], ["M9", 12.900, 280.500], ["M9", 12.900, 284.500], ["M9", 15.940, 272.500], ["M9", 15.940, 276.500], ["M9", 15.940, 280.500], ["M9", 15.940, 284.500], ["M9", 18.980, 272.500], ["M9", 18.980, 276.500], ["M9", 18.980, 280.500], ["M9", 18.980, 284.500], ["M9", 22.020, 272.500], ["M9", 22.020, 276.500], ["M9", 22.020, 280.500], ["M9", 22.020, 284.500], ["M9", 25.060, 272.500], ["M9", 25.060, 276.500], ["M9", 25.060, 280.500], ["M9", 25.060, 284.500], ["M9", 28.100, 272.500], ["M9", 28.100, 276.500], ["M9", 28.100, 280.500], ["M9", 28.100, 284.500],
  ["M9", 12.900, 322.500], ["M9", 12.900, 326.500], ["M9", 12.900, 330.500], ["M9", 12.900, 334.500], ["M9", 15.940, 322.500], ["M9", 15.940, 326.500], ["M9", 15.940, 330.500], ["M9", 15.940, 334.500], ["M9", 18.980, 322.500], ["M9", 18.980, 326.500], ["M9", 18.980, 330.500], ["M9", 18.980, 334.500], ["M9", 22.020, 322.500], ["M9", 22.020, 326.500], ["M9", 22.020, 330.500], ["M9", 22.020, 334.500], ["M9", 25.060, 322.500], ["M9", 25.060, 326.500], ["M9", 25.060, 330.500], ["M9", 25.060, 334.500], ["M9", 28.100, 322.500], ["M9", 28.100, 326.500], ["M9", 28.100, 330.500], ["M9", 28.100, 334.500],
  ["M9", 12.900, 372.500], ["M9", 12.900, 376.500], ["M9", 12.900, 380.500], ["M9", 12.900, 384.500], ["M9", 15.940, 372.500], ["M9", 15.940, 376.500], ["M9", 15.940, 380.500], ["M9", 15.940, 384.500], ["M9", 18.980, 372.500], ["M9", 18.980, 376.500], ["M9", 18.980, 380.500], ["M9", 18.980, 384.500], ["M9", 22.020, 372.500], ["M9", 22.020, 376.500], ["M9", 22.020, 380.500], ["M9", 22.020, 384.500], ["M9", 25.060, 372.500], ["M9", 25.060, 376.500], ["M9", 25.060, 380.500], ["M9", 25.060, 384.500], ["M9", 28.100, 372.500], ["M9", 28.100, 376.500], ["M9", 28.100, 380.500], ["M9", 28.100, 384.500],
  ["M9", 62.900, 22.500], ["M9", 62.900, 26.500], ["M9", 62.900, 30.500], ["M9", 62.900, 34.500], ["M9", 65.940, 22.500], ["M9", 65.940, 26.500], ["M9", 65.940, 30.500], ["M9", 65.940, 34.500], ["M9", 68.980, 22.500], ["M9", 68.980, 26.500], ["M9", 68.980, 30.500], ["M9", 68.980, 34.500], ["M9", 72.020, 22.500], ["M9", 72.020, 26.500], ["M9", 72.020, 30.500], ["M9", 72.020, 34.500], ["M9", 75.060, 22.500], ["M9", 75.060, 26.500], ["M9", 75.060, 30.500], ["M9", 75.060, 34.500], ["M9", 78.100, 22.500], ["M9", 78.100, 26.500], ["M9", 78.100, 30.500], ["M9", 78.100, 34.500],
  ["M9", 62.900, 72.500], ["M9", 62.900, 76.500], ["M9", 62.900, 80.500], ["M9", 62.900, 84.500], ["M9", 65.940, 72.500], ["M9", 65.940, 76.500], ["M9", 65.940, 80.500], ["M9", 65.940, 84.500], ["M9", 68.980, 72.500], ["M9", 68.980, 76.500], ["M9", 68.980, 80.500], ["M9", 68.980, 84.500], ["M9", 72.020, 72.500], ["M9", 72.020, 76.500], ["M9", 72.020, 80.500], ["M9", 72.020, 84.500], ["M9", 75.060, 72.500], ["M9", 75.060, 76.500], ["M9", 75.060, 80.500], ["M9", 75.060, 84.500], ["M9", 78.100, 72.500], ["M9", 78.100, 76.500], ["M9", 78.100, 80.500], ["M9", 78.100, 84.500],
  ["M9", 62.900, 122.500], ["M9", 62.900, 126.500], ["M9", 62.900, 130.500], ["M9", 62.900, 134.500], ["M9", 65.940, 122.500], ["M9", 65.940, 126.500], ["M9", 65.940, 130.500], ["M9", 65.940, 134.500], ["M9", 68.980, 122.500], ["M9", 68.980, 126.500], ["M9", 68.980, 130.500], ["M9", 68.980, 134.500], ["M9", 72.020, 122.500], ["M9", 72.020, 126.500], ["M9", 72.020, 130.500], ["M9", 72.020, 134.500], ["M9", 75.060, 122.500], ["M9", 75.060, 126.500], ["M9", 75.060, 130.500], ["M9", 75.060, 134.500], ["M9", 78.100, 122.500], ["M9", 78.100, 126.500], ["M9", 78.100, 130.500], ["M9", 78.100, 134.500],
  ["M9", 62.900, 172.500], ["M9", 62.900, 176.500], ["M9", 62.900, 180.500], ["M9", 62.900, 184.500], ["M9", 65.940, 172.500], ["M9", 65.940, 176.500], ["M9", 65.940, 180.500], ["M9", 65.940, 184.500], ["M9", 68.980, 172.500], ["M9", 68.980, 176.500], ["M9", 68.980, 180.500], ["M9", 68.980, 184.500], ["M9", 72.020, 172.500], ["M9", 72.020, 176.500], ["M9", 72.020, 180.500], ["M9", 72.020, 184.500], ["M9", 75.060, 172.500], ["M9", 75.060, 176.500], ["M9", 75.060, 180.500], ["M9", 75.060, 184.500], ["M9", 78.100, 172.500], ["M9", 78.100, 176.500], ["M9", 78.100, 180.500], ["M9", 78.100, 184.500],
  ["M9", 62.900, 222.500], ["M9", 62.900, 226.500], ["M9", 62.900, 230.500], ["M9", 62.900, 234.500], ["M9", 65.940, 222.500], ["M9", 65.940, 226.500], ["M9", 65.940, 230.500], ["M9", 65.940, 234.500], ["M9", 68.980, 222.500], ["M9", 68.980, 226.500], ["M9", 68.980, 230.500], ["M9", 68.980, 234.500], ["M9", 72.020, 222.500], ["M9", 72.020, 226.500], ["M9", 72.020, 230.500], ["M9", 72.020, 234.500], ["M9", 75.060, 222.500], ["M9", 75.060, 226.500], ["M9", 75.060, 230.500], ["M9", 75.060, 234.500], ["M9", 78.100, 222.500], ["M9", 78.100, 226.500], ["M9", 78.100, 230.500], ["M9", 78.100, 234.500],
  ["M9", 62.900, 272.500], ["M9", 62.900, 276.500], ["M9", 62.900, 280.500], ["M9", 62.900, 284.500], ["M9", 65.940, 272.500], ["M9", 65.940, 276.500], ["M9", 65.940, 280.500], ["M9", 65.940, 284.500], ["M9", 68.980, 272.500], ["M9", 68.980, 276.500], ["M9", 68.980, 280.500], ["M9", 68.980, 284.500], ["M9", 72.020, 272.500], ["M9", 72.020, 276.500], ["M9", 72.020, 280.500], ["M9", 72.020, 284.500], ["M9", 75.060, 272.500], ["M9", 75.060, 276.500], ["M9", 75.060, 280.500], ["M9", 75.060, 284.500], ["M9", 78.100, 272.500], ["M9", 78.100, 276.500], ["M9", 78.100, 280.500], ["M9", 78.100, 284.500],
  ["M9", 62.900, 322.500], ["M9", 62.900, 326.500], ["M9", 62.900, 330.500], ["M9", 62.900, 334.500], ["M9", 65.940, 322.500], ["M9", 65.940, 326.500], ["M9", 65.940, 330.500], ["M9", 65.940, 334.500], ["M9", 68.980, 322.500], ["M9", 68.980, 326.500], ["M9", 68.980, 330.500], ["M9", 68.980, 334.500], ["M9", 72.020, 322.500], ["M9", 72.020, 326.500], ["M9", 72.020, 330.500], ["M9", 72.020, 334.500], ["M9", 75.060, 322.500], ["M9", 75.060, 326.500], ["M9", 75.060, 330.500], ["M9", 75.060, 334.500], ["M9", 78.100, 322.500], ["M9", 78.100, 326.500], ["M9", 78.100, 330.500], ["M9", 78.100, 334.500],
  ["M9", 62.900, 372.500], ["M9", 62.900, 376.500], ["M9", 62.900, 380.500], ["M9", 62.900, 384.500], ["M9", 65.940, 372.500], ["M9", 65.940, 376.500], ["M9", 65.940, 380.500], ["M9", 65.940, 384.500], ["M9", 68.980, 372.500], ["M9", 68.980, 376.500], ["M9", 68.980, 380.500], ["M9", 68.980, 384.500], ["M9", 72.020, 372.500], ["M9", 72.020, 376.500], ["M9", 72.020, 380.500], ["M9", 72.020, 384.500], ["M9", 75.060, 372.500], ["M9", 75.060, 376.500], ["M9", 75.060, 380.500], ["M9", 75.060, 384.500], ["M9", 78.100, 372.500], ["M9", 78.100, 376.500], ["M9", 78.100, 380.500], ["M9", 78.100, 384.500],
  ["M9", 112.900, 22.500], ["M9", 112.900, 26.500], ["M9", 112.900, 30.500], ["M9", 112.900, 34.500], ["M9", 115.940, 22.500], ["M9", 115.940, 26.500], ["M9", 115.940, 30.500], ["M9", 115.940, 34.500], ["M9", 118.980, 22.500], ["M9", 118.980, 26.500], ["M9", 118.980, 30.500], ["M9", 118.980, 34.500], ["M9", 122.020, 22.500], ["M9", 122.020, 26.500], ["M9", 122.020, 30.500], ["M9", 122.020, 34.500], ["M9", 125.060, 22.500], ["M9", 125.060, 26.500], ["M9", 125.060, 30.500], ["M9", 125.060, 34.500], ["M9", 128.100, 22.500], ["M9", 128.100, 26.500], ["M9", 128.100, 30.500], ["M9", 128.100, 34.500],
  ["M9", 112.900, 72.500], ["M9", 112.900, 76.500], ["M9", 112.900, 80.500], ["M9", 112.900, 84.500], ["M9", 115.940, 72.500], ["M9", 115.940, 76.500], ["M9", 115.940, 80.500], ["M9", 115.940, 84.500], ["M9", 118.980, 72.500], ["M9", 118.980, 76.500], ["M9", 118.980, 80.500], ["M9", 118.980, 84.500], ["M9", 122.020, 72.500], ["M9", 122.020, 76.500], ["M9", 122.020, 80.500], ["M9", 122.020, 84.500], ["M9", 125.060, 72.500], ["M9", 125.060, 76.500], ["M9", 125.060, 80.500], ["M9", 125.060, 84.500], ["M9", 128.100, 72.500], ["M9", 128.100, 76.500], ["M9", 128.100, 80.500], ["M9", 128.100, 84.500],
  ["M9", 112.900, 122.500], ["M9", 112.900, 126.500], ["M9", 112.900, 130.500], ["M9", 112.900, 134.500], ["M9", 115.940, 122.500], ["M9", 115.940, 126.500], ["M9", 115.940, 130.500], ["M9", 115.940, 134.500], ["M9", 118.980, 122.500], ["M9", 118.980, 126.500], ["M9", 118.980, 130.500], ["M9", 118.980, 134.500], ["M9", 122.020, 122.500], ["M9", 122.020, 126.500], ["M9", 122.020, 130.500], ["M9", 122.020, 134.500], ["M9", 125.060, 122.500], ["M9", 125.060, 126.500], ["M9", 125.060, 130.500], ["M9", 125.060, 134.500], ["M9", 128.100, 122.500], ["M9", 128.100, 126.500], ["M9", 128.100, 130.500], ["M9", 128.100, 134.500],
  ["M9", 112.900, 172.500], ["M9", 112.900, 176.500], ["M9", 112.900, 180.500], ["M9", 112.900, 184.500], ["M9", 115.940, 172.500], ["M9", 115.940, 176.500], ["M9", 115.940, 180.500], ["M9", 115.940, 184.500], ["M9", 118.980, 172.500], ["M9", 118.980, 176.500], ["M9", 118.980, 180.500], ["M9", 118.980, 184.500], ["M9", 122.020, 172.500], ["M9", 122.020, 176.500], ["M9", 122.020, 180.500], ["M9", 122.020, 184.500], ["M9", 125.060, 172.500], ["M9", 125.060, 176.500], ["M9", 125.060, 180.500], ["M9", 125.060, 184.500], ["M9", 128.100, 172.500], ["M9", 128.100, 176.500], ["M9", 128.100, 180.500], ["M9", 128.100, 184.500],
  ["M9", 112.900, 222.500], ["M9", 112.900, 226.500], ["M9", 112.900, 230.500], ["M9", 112.900, 234.500], ["M9", 115.940, 222.500], ["M9", 115.940, 226.500], ["M9", 115.940, 230.500], ["M9", 115.940, 234.500], ["M9", 118.980, 222.500], ["M9", 118.980, 226.500], ["M9", 118.980, 230.500], ["M9", 118.980, 234.500], ["M9", 122.020, 222.500], ["M9", 122.020, 226.500], ["M9", 122.020, 230.500], ["M9", 122.020, 234.500], ["M9", 125.060, 222.500], ["M9", 125.060, 226.500], ["M9", 125.060, 230.500], ["M9", 125.060, 234.500], ["M9", 128.100, 222.500], ["M9", 128.100, 226.500], ["M9", 128.100, 230.500], ["M9", 128.100, 234.500],
  ["M9", 112.900, 272.500], ["M9", 112.900, 276.500], ["M9", 112.900, 280.500], ["M9", 112.900, 284.500], ["M9", 115.940, 272.500], ["M9", 115.940, 276.500], ["M9", 115.940, 280.500], ["M9", 115.940, 284.500], ["M9", 118.980, 272.500], ["M9", 118.980, 276.500], ["M9", 118.980, 280.500], ["M9", 118.980, 284.500], ["M9", 122.020, 272.500], ["M9", 122.020, 276.500], ["M9", 122.020, 280.500], ["M9", 122.020, 284.500], ["M9", 125.060, 272.500], ["M9", 125.060, 276.500], ["M9", 125.060, 280.500], ["M9", 125.060, 284.500], ["M9", 128.100, 272.500], ["M9", 128.100, 276.500], ["M9", 128.100, 280.500], ["M9", 128.100, 284.500],
  ["M9", 112.900, 322.500], ["M9", 112.900, 326.500], ["M9", 112.900, 330.500], ["M9", 112.900, 334.500], ["M9", 115.940, 322.500], ["M9", 115.940, 326.500], ["M9", 115.940, 330.500], ["M9", 115.940, 334.500], ["M9", 118.980, 322.500], ["M9", 118.980, 326.500], ["M9", 118.980, 330.500], ["M9", 118.980, 334.500], ["M9", 122.020, 322.500], ["M9", 122.020, 326.500], ["M9", 122.020, 330.500], ["M9", 122.020, 334.500], ["M9", 125.060, 322.500], ["M9", 125.060, 326.500], ["M9", 125.060, 330.500], ["M9", 125.060, 334.500], ["M9", 128.100, 322.500], ["M9", 128.100, 326.500], ["M9", 128.100, 330.500], ["M9", 128.100, 334.500],
  ["M9", 112.900, 372.500], ["M9", 112.900, 376.500], ["M9", 112.900, 380.500], ["M9", 112.900, 384.500], ["M9", 115.940, 372.500], ["M9", 115.940, 376.500], ["M9", 115.940, 380.500], ["M9", 115.940, 384.500], ["M9", 118.980, 372.500], ["M9", 118.980, 376.500], ["M9", 118.980, 380.500], ["M9", 118.980, 384.500], ["M9", 122.020, 372.500], ["M9", 122.020, 376.500], ["M9", 122.020, 380.500], ["M9", 122.020, 384.500], ["M9", 125.060, 372.500], ["M9", 125.060, 376.500], ["M9", 125.060, 380.500], ["M9", 125.060, 384.500], ["M9", 128.100, 372.500], ["M9", 128.100, 376.500], ["M9", 128.100, 380.500], ["M9", 128.100, 384.500],
  ["M9", 162.900, 22.500], ["M9", 162.900, 26.500], ["M9", 162.900, 30.500], ["M9", 162.900, 34.500], ["M9", 165.940, 22.500], ["M9", 165.940, 26.500], ["M9", 165.940, 30.500], ["M9", 165.940, 34.500], ["M9", 168.980, 22.500], ["M9", 168.980, 26.500], ["M9", 168.980, 30.500], ["M9", 168.980, 34.500], ["M9", 172.020, 22.500], ["M9", 172.020, 26.500], ["M9", 172.020, 30.500], ["M9", 172.020, 34.500], ["M9", 175.060, 22.500], ["M9", 175.060, 26.500], ["M9", 175.060, 30.500], ["M9", 175.060, 34.500], ["M9", 178.100, 22.500], ["M9", 178.100, 26.500], ["M9", 178.100, 30.500], ["M9", 178.100, 34.500],
  ["M9", 162.900, 72.500], ["M9", 162.900, 76.500], ["M9", 162.900, 80.500], ["M9", 162.900, 84.500], ["M9", 165.940, 72.500], ["M9", 165.940, 76.500], ["M9", 165.940, 80.500], ["M9", 165.940, 84.500], ["M9", 168.980, 72.500], ["M9", 168.980, 76.500], ["M9", 168.980, 80.500], ["M9", 168.980, 84.500], ["M9", 172.020, 72.500], ["M9", 172.020, 76.500], ["M9", 172.020, 80.500], ["M9", 172.020, 84.500], ["M9", 175.060, 72.500], ["M9", 175.060, 76.500], ["M9", 175.060, 80.500], ["M9", 175.060, 84.500], ["M9", 178.100, 72.500], ["M9", 178.100, 76.500], ["M9", 178.100, 80.500], ["M9", 178.100, 84.500],
  ["M9", 162.900, 122.500], ["M9", 162.900, 126.500], ["M9", 162.900, 130.500], ["M9", 162.900, 134.500], ["M9", 165.940, 122.500], ["M9", 165.940, 126.500], ["M9", 165.940, 130.500], ["M9", 165.940, 134.500], ["M9", 168.980, 122.500], ["M9", 168.980, 126.500], ["M9", 168.980, 130.500], ["M9", 168.980, 134.500], ["M9", 172.020, 122.500], ["M9", 172.020, 126.500], ["M9", 172.020, 130.500], ["M9", 172.020, 134.500], ["M9", 175.060, 122.500], ["M9", 175.060, 126.500], ["M9", 175.060, 130.500], ["M9", 175.060, 134.500], ["M9", 178.100, 122.500], ["M9", 178.100, 126.500], ["M9", 178.100, 130.500], ["M9", 178.100, 134.500],
  ["M9", 162.900, 172.500], ["M9", 162.900, 176.500], ["M9", 162.900, 180.500], ["M9", 162.900, 184.500], ["M9", 165.940, 172.500], ["M9", 165.940, 176.500], ["M9", 165.940, 180.500], ["M9", 165.940, 184.500], ["M9", 168.980, 172.500], ["M9", 168.980, 176.500], ["M9", 168.980, 180.500], ["M9", 168.980, 184.500], ["M9", 172.020, 172.500], ["M9", 172.020, 176.500], ["M9", 172.020, 180.500], ["M9", 172.020, 184.500], ["M9", 175.060, 172.500], ["M9", 175.060, 176.500], ["M9", 175.060, 180.500], ["M9", 175.060, 184.500], ["M9", 178.100, 172.500], ["M9", 178.100, 176.500], ["M9", 178.100, 180.500], ["M9", 178.100, 184.500],
  ["M9", 162.900, 222.500], ["M9", 162.900, 226.500], ["M9", 162.900, 230.500], ["M9", 162.900, 234.500], ["M9", 165.940, 222.500], ["M9", 165.940, 226.500], ["M9", 165.940, 230.500], ["M9", 165.940, 234.500], ["M9", 168.980, 222.500], ["M9", 168.980, 226.500], ["M9", 168.980, 230.500], ["M9", 168.980, 234.500], ["M9", 172.020, 222.500], ["M9", 172.020, 226.500], ["M9", 172.020, 230.500], ["M9", 172.020, 234.500], ["M9", 175.060, 222.500], ["M9", 175.060, 226.500], ["M9", 175.060, 230.500], ["M9", 175.060, 234.500], ["M9", 178.100, 222.500], ["M9", 178.100, 226.500], ["M9", 178.100, 230.500], ["M9", 178.100, 234.500],
  ["M9", 162.900, 272.500], ["M9", 162.900, 276.500], ["M9", 162.900, 280.500], ["M9", 162.900, 284.500], ["M9", 165.940, 272.500], ["M9", 165.940, 276.500], ["M9", 165.940, 280.500], ["M9", 165.940, 284.500], ["M9", 168.980, 272.500], ["M9", 168.980, 276.500], ["M9", 168.980, 280.500], ["M9", 168.980, 284.500], ["M9", 172.020, 272.500], ["M9", 172.020, 276.500], ["M9", 172.020, 280.500], ["M9", 172.020, 284.500], ["M9", 175.060, 272.500], ["M9", 175.060, 276.500], ["M9", 175.060, 280.500], ["M9", 175.060, 284.500], ["M9", 178.100, 272.500], ["M9", 178.100, 276.500], ["M9", 178.100, 280.500], ["M9", 178.100, 284.500],
  ["M9", 162.900, 322.500], ["M9", 162.900, 326.500], ["M9", 162.900, 330.500], ["M9", 162.900, 334.500], ["M9", 165.940, 322.500], ["M9", 165.940, 326.500], ["M9", 165.940, 330.500], ["M9", 165.940, 334.500], ["M9", 168.980, 322.500], ["M9", 168.980, 326.500], ["M9", 168.980, 330.500], ["M9", 168.980, 334.500], ["M9", 172.020, 322.500], ["M9", 172.020, 326.500], ["M9", 172.020, 330.500], ["M9", 172.020, 334.500], ["M9", 175.060, 322.500], ["M9", 175.060, 326.500], ["M9", 175.060, 330.500], ["M9", 175.060, 334.500], ["M9", 178.100, 322.500], ["M9", 178.100, 326.500], ["M9", 178.100, 330.500], ["M9", 178.100, 334.500],
  ["M9", 162.900, 372.500], ["M9", 162.900, 376.500], ["M9", 162.900, 380.500], ["M9", 162.900, 384.500], ["M9", 165.940, 372.500], ["M9", 165.940, 376.500], ["M9", 165.940, 380.500], ["M9", 165.940, 384.500], ["M9", 168.980, 372.500], ["M9", 168.980, 376.500], ["M9", 168.980, 380.500], ["M9", 168.980, 384.500], ["M9", 172.020, 372.500], ["M9", 172.020, 376.500], ["M9", 172.020, 380.500], ["M9", 172.020, 384.500], ["M9", 175.060, 372.500], ["M9", 175.060, 376.500], ["M9", 175.060, 380.500], ["M9", 175.060, 384.500], ["M9", 178.100, 372.500], ["M9", 178.100, 376.500], ["M9", 178.100, 380.500], ["M9", 178.100, 384.500],
]
sources.VSS = [
  ["M9", 37.900, 47.500], ["M9", 37.900, 51.500], ["M9", 37.900, 55.500], ["M9", 37.900, 59.500], ["M9", 40.940, 47.500], ["M9", 40.940, 51.500], ["M9", 40.940, 55.500], ["M9", 40.940, 59.500], ["M9", 43.980, 47.500], ["M9", 43.980, 51.500], ["M9", 43.980, 55.500], ["M9", 43.980, 59.500], ["M9", 47.020, 47.500], ["M9", 47.020, 51.500], ["M9", 47.020, 55.500], ["M9", 47.020, 59.500], ["M9", 50.060, 47.500], ["M9", 50.060, 51.500], ["M9", 50.060, 55.500], ["M9", 50.060, 59.500], ["M9", 53.100, 47.500], ["M9", 53.100, 51.500], ["M9", 53.100, 55.500], ["M9", 53.100, 59.500],
  ["M9", 37.900, 97.500], ["M9", 37.900, 101.500], ["M9", 37.900, 105.500], ["M9", 37.900, 109.500], ["M9", 40.940, 97.500], ["M9", 40.940, 101.500], ["M9", 40.940, 105.500], ["M9", 40.940, 109.500], ["M9", 43.980, 97.500], ["M9", 43.980, 101.500], ["M9", 43.980, 105.500], ["M9", 43.980, 109.500], ["M9", 47.020, 97.500], ["M9", 47.020, 101.500], ["M9", 47.020, 105.500], ["M9", 47.020, 109.500], ["M9", 50.060, 97.500], ["M9", 50.060, 101.500], ["M9", 50.060, 105.500], ["M9", 50.060, 109.500], ["M9", 53.100, 97.500], ["M9", 53.100, 101.500], ["M9", 53.100, 105.500], ["M9", 53.100, 109.500],
  ["M9", 37.900, 147.500], ["M9", 37.900, 151.500], ["M9", 37.900, 155.500], ["M9", 37.900, 159.500], ["M9", 40.940, 147.500], ["M9", 40.940, 151.500], ["M9", 40.940, 155.500], ["M9", 40.940, 159.500], ["M9", 43.980, 147.500], ["M9", 43.980, 151.500], ["M9", 43.980, 155.500], ["M9", 43.980, 159.500], ["M9", 47.020, 147.500], ["M9", 47.020, 151.500], ["M9", 47.020, 155.500], ["M9", 47.020, 159.500], ["M9", 50.060, 147.500], ["M9", 50.060, 151.500], ["M9", 50.060, 155.500], ["M9", 50.060, 159.500], ["M9", 53.100, 147.500], ["M9", 53.100, 151.500], ["M9", 53.100, 155.500], ["M9", 53.100, 159.500],
  ["M9", 37.900, 197.500], ["M9", 37.900, 201.500], ["M9", 37.900, 205.500], ["M9", 37.900, 209.500], ["M9", 40.940, 197.500], ["M9", 40.940, 201.500], ["M9", 40.940, 205.500], ["M9", 40.940, 209.500], ["M9", 43.980, 197.500], ["M9", 43.980, 201.500], ["M9", 43.980, 205.500], ["M9", 43.980, 209.500], ["M9", 47.020, 197.500], ["M9", 47.020, 201.500], ["M9", 47.020, 205.500], ["M9", 47.020, 209.500], ["M9", 50.060, 197.500], ["M9", 50.060, 201.500], ["M9", 50.060, 205.500], ["M9", 50.060, 209.500], ["M9", 53.100, 197.500], ["M9", 53.100, 201.500], ["M9", 53.100, 205.500], ["M9", 53.100, 209.500],
  ["M9", 37.900, 247.500], ["M9", 37.900, 251.500], ["M9", 37.900, 255.500], ["M9", 37.900, 259.500], ["M9", 40.940, 247.500], ["M9", 40.940, 251.500], ["M9", 40.940, 255.500], ["M9", 40.940, 259.500], ["M9", 43.980, 247.500], ["M9", 43.980, 251.500], ["M9", 43.980, 255.500], ["M9", 43.980, 259.500], ["M9", 47.020, 247.500], ["M9", 47.020, 251.500], ["M9", 47.020, 255.500], ["M9", 47.020, 259.500], ["M9", 50.060, 247.500], ["M9", 50.060, 251.500], ["M9", 50.060, 255.500], ["M9", 50.060, 259.500], ["M9", 53.100, 247.500], ["M9", 53.100, 251.500], ["M9", 53.100, 255.500], ["M9", 53.100, 259.500],
  ["M9", 37.900, 297.500], ["M9", 37.900, 301.500], ["M9", 37.900, 305.500], ["M9", 37.900, 309.500], ["M9", 40.940, 297.500], ["M9", 40.940, 301.500], ["M9", 40.940, 305.500], ["M9", 40.940, 309.500], ["M9", 43.980, 297.500], ["M9", 43.980, 301.500], ["M9", 43.980, 305.500], ["M9", 43.980, 309.500], ["M9", 47.020, 297.500], ["M9", 47.020, 301.500], ["M9", 47.020, 305.500], ["M9", 47.020, 309.500], ["M9", 50.060, 297.500], ["M9", 50.060, 301.500], ["M9", 50.060, 305.500], ["M9", 50.060, 309.500], ["M9", 53.100, 297.500], ["M9", 53.100, 301.500], ["M9", 53.100, 305.500], ["M9", 53.100, 309.500],
  ["M9", 37.900, 347.500], ["M9", 37.900, 351.500], ["M9", 37.900, 355.500], ["M9", 37.900, 359.500], ["M9", 40.940, 347.500], ["M9", 40.940, 351.500], ["M9", 40.940, 355.500], ["M9", 40.940, 359.500], ["M9", 43.980, 347.500], ["M9", 43.980, 351.500], ["M9", 43.980, 355.500], ["M9", 43.980, 359.500], ["M9", 47.020, 347.500], ["M9", 47.020, 351.500], ["M9", 47.020, 355.500], ["M9", 47.020, 359.500], ["M9", 50.060, 347.500], ["M9", 50.060, 351.500], ["M9", 50.060, 355.500], ["M9", 50.060, 359.500], ["M9", 53.100, 347.500], ["M9", 53.100, 351.500], ["M9", 53.100, 355.500], ["M9", 53.100, 359.500],
  ["M9", 37.900, 397.500], ["M9", 37.900, 401.500], ["M9", 37.900, 405.500], ["M9", 37.900, 409.500], ["M9", 40.940, 397.500], ["M9", 40.940, 401.500], ["M9", 40.940, 405.500], ["M9", 40.940, 409.500], ["M9", 43.980, 397.500], ["M9", 43.980, 401.500], ["M9", 43.980, 405.500], ["M9", 43.980, 409.500], ["M9", 47.020, 397.500], ["M9", 47.020, 401.500], ["M9", 47.020, 405.500], ["M9", 47.020, 409.500], ["M9", 50.060, 397.500], ["M9", 50.060, 401.500], ["M9", 50.060, 405.500], ["M9", 50.060, 409.500], ["M9", 53.100, 397.500], ["M9", 53.100, 401.500], ["M9", 53.100, 405.500], ["M9", 53.100, 409.500],
  ["M9", 87.900, 47.500], ["M9", 87.900, 51.500], ["M9", 87.900, 55.500], ["M9", 87.900, 59.500], ["M9", 90.940, 47.500], ["M9", 90.940, 51.500], ["M9", 90.940, 55.500], ["M9", 90.940, 59.500], ["M9", 93.980, 47.500], ["M9", 93.980, 51.500], ["M9", 93.980, 55.500], ["M9", 93.980, 59.500], ["M9", 97.020, 47.500], ["M9", 97.020, 51.500], ["M9", 97.020, 55.500], ["M9", 97.020, 59.500], ["M9", 100.060, 47.500], ["M9", 100.060, 51.500], ["M9", 100.060, 55.500], ["M9", 100.060, 59.500], ["M9", 103.100, 47.500], ["M9", 103.100, 51.500], ["M9", 103.100, 55.500], ["M9", 103.100, 59.500],
  ["M9", 87.900, 97.500], ["M9", 87.900, 101.500], ["M9", 87.900, 105.500], ["M9", 87.900, 109.500], ["M9", 90.940, 97.500], ["M9", 90.940, 101.500], ["M9", 90.940, 105.500], ["M9", 90.940, 109.500], ["M9", 93.980, 97.500], ["M9", 93.980, 101.500], ["M9", 93.980, 105.500], ["M9", 93.980, 109.500], ["M9", 97.020, 97.500], ["M9", 97.020, 101.500], ["M9", 97.020, 105.500], ["M9", 97.020, 109.500], ["M9", 100.060, 97.500], ["M9", 100.060, 101.500], ["M9", 100.060, 105.500], ["M9", 100.060, 109.500], ["M9", 103.100, 97.500], ["M9", 103.100, 101.500], ["M9", 103.100, 105.500], ["M9", 103.100, 109.500],
  ["M9", 87.900, 147.500], ["M9", 87.900, 151.500], ["M9", 87.900, 155.500], ["M9", 87.900, 159.500], ["M9", 90.940, 147.500], ["M9", 90.940, 151.500], ["M9", 90.940, 155.500], ["M9", 90.940, 159.500], ["M9", 93.980, 147.500], ["M9", 93.980, 151.500], ["M9", 93.980, 155.500], ["M9", 93.980, 159.500], ["M9", 97.020, 147.500], ["M9", 97.020, 151.500], ["M9", 97.020, 155.500], ["M9", 97.020, 159.500], ["M9", 100.060, 147.500], ["M9", 100.060, 151.500], ["M9", 100.060, 155.500], ["M9", 100.060, 159.500], ["M9", 103.100, 147.500], ["M9", 103.100, 151.500], ["M9", 103.100, 155.500], ["M9", 103.100, 159.500],
  ["M9", 87.900, 197.500], ["M9", 87.900, 201.500], ["M9", 87.900, 205.500], ["M9", 87.900, 209.500], ["M9", 90.940, 197.500], ["M9", 90.940, 201.500], ["M9", 90.940, 205.500], ["M9", 90.940, 209.500], ["M9", 93.980, 197.500], ["M9", 93.980, 201.500], ["M9", 93.980, 205.500], ["M9", 93.980, 209.500], ["M9", 97.020, 197.500], ["M9", 97.020, 201.500], ["M9", 97.020, 205.500], ["M9", 97.020, 209.500], ["M9", 100.060, 197.500], ["M9", 100.060, 201.500], ["M9", 100.060, 205.500], ["M9", 100.060, 209.500], ["M9", 103.100, 197.500], ["M9", 103.100, 201.500], ["M9", 103.100, 205.500], ["M9", 103.100, 209.500],
  ["M9", 87.900, 247.500], ["M9", 87.900, 251.500], ["M9", 87.900, 255.500], ["M9", 87.900, 259.500], ["M9", 90.940, 247.500], ["M9", 90.940, 251.500], ["M9", 90.940, 255.500], ["M9", 90.940, 259.500], ["M9", 93.980, 247.500], ["M9", 93.980, 251.500], ["M9", 93.980, 255.500], ["M9", 93.980, 259.500], ["M9", 97.020, 247.500], ["M9", 97.020, 251.500], ["M9", 97.020, 255.500], ["M9", 97.020, 259.500], ["M9", 100.060, 247.500], ["M9", 100.060, 251.500], ["M9", 100.060, 255.500], ["M9", 100.060, 259.500], ["M9", 103.100, 247.500], ["M9", 103.100, 251.500], ["M9", 103.100, 255.500], ["M9", 103.100, 259.500],
  ["M9", 87.900, 297.500], ["M9", 87.900, 301.500], ["M9", 87.900, 305.500], ["M9", 87.900, 309.500], ["M9", 90.940, 297.500], ["M9", 90.940, 301.500], ["M9", 90.940, 305.500], ["M9", 90.940, 309.500], ["M9", 93.980, 297.500], ["M9", 93.980, 301.500], ["M9", 93.980, 305.500], ["M9", 93.980, 309.500], ["M9", 97.020, 297.500], ["M9", 97.020, 301.500], ["M9", 97.020, 305.500], ["M9", 97.020, 309.500], ["M9", 100.060, 297.500], ["M9", 100.060, 301.500], ["M9", 100.060, 305.500], ["M9", 100.060, 309.500], ["M9", 103.100, 297.500], ["M9", 103.100, 301.500], ["M9", 103.100, 305.500], ["M9", 103.100, 309.500],
  ["M9", 87.900, 347.500], ["M9", 87.900, 351.500], ["M9", 87.900, 355.500], ["M9", 87.900, 359.500], ["M9", 90.940, 347.500], ["M9", 90.940, 351.500], ["M9", 90.940, 355.500], ["M9", 90.940, 359.500], ["M9", 93.980, 347.500], ["M9", 93.980, 351.500], ["M9", 93.980, 355.500], ["M9", 93.980, 359.500], ["M9", 97.020, 347.500], ["M9", 97.020, 351.500], ["M9", 97.020, 355.500], ["M9", 97.020, 359.500], ["M9", 100.060, 347.500], ["M9", 100.060, 351.500], ["M9", 100.060, 355.500], ["M9", 100.060, 359.500], ["M9", 103.100, 347.500], ["M9", 103.100, 351.500], ["M9", 103.100, 355.500], ["M9", 103.100, 359.500],
  ["M9", 87.900, 397.500], ["M9", 87.900, 401.500], ["M9", 87.900, 405.500], ["M9", 87.900, 409.500], ["M9", 90.940, 397.500], ["M9", 90.940, 401.500], ["M9", 90.940, 405.500], ["M9", 90.940, 409.500], ["M9", 93.980, 397.500], ["M9", 93.980, 401.500], ["M9", 93.980, 405.500], ["M9", 93.980, 409.500], ["M9", 97.020, 397.500], ["M9", 97.020, 401.500], ["M9", 97.020, 405.500], ["M9", 97.020, 409.500], ["M9", 100.060, 397.500], ["M9", 100.060, 401.500], ["M9", 100.060, 405.500], ["M9", 100.060, 409.500], ["M9", 103.100, 397.500], ["M9", 103.100, 401.500], ["M9", 103.100, 405.500], ["M9", 103.100, 409.500],
  ["M9", 137.900, 47.500], ["M9", 137.900, 51.500], ["M9", 137.900, 55.500], ["M9", 137.900, 59.500], ["M9", 140.940, 47.500], ["M9", 140.940, 51.500], ["M9", 140.940, 55.500], ["M9", 140.940, 59.500], ["M9", 143.980, 47.500], ["M9", 143.980, 51.500], ["M9", 143.980, 55.500], ["M9", 143.980, 59.500], ["M9", 147.020, 47.500], ["M9", 147.020, 51.500], ["M9", 147.020, 55.500], ["M9", 147.020, 59.500], ["M9", 150.060, 47.500], ["M9", 150.060, 51.500], ["M9", 150.060, 55.500], ["M9", 150.060, 59.500], ["M9", 153.100, 47.500], ["M9", 153.100, 51.500], ["M9", 153.100, 55.500], ["M9", 153.100, 59.500],
  ["M9", 137.900, 97.500], ["M9", 137.900, 101.500], ["M9", 137.900, 105.500], ["M9", 137.900, 109.500], ["M9", 140.940, 97.500], ["M9", 140.940, 101.500], ["M9", 140.940, 105.500], ["M9", 140.940, 109.500], ["M9", 143.980, 97.500], ["M9", 143.980, 101.500], ["M9", 143.980, 105.500], ["M9", 143.980, 109.500], ["M9", 147.020, 97.500], ["M9", 147.020, 101.500], ["M9", 147.020, 105.500], ["M9", 147.020, 109.500], ["M9", 150.060, 97.500], ["M9", 150.060, 101.500], ["M9", 150.060, 105.500], ["M9", 150.060, 109.500], ["M9", 153.100, 97.500], ["M9", 153.100, 101.500], ["M9", 153.100, 105.500], ["M9", 153.100, 109.500],
  ["M9", 137.900, 147.500], ["M9", 137.900, 151.500], ["M9", 137.900, 155.500], ["M9", 137.900, 159.500], ["M9", 140.940, 147.500], ["M9", 140.940, 151.500], ["M9", 140.940, 155.500], ["M9", 140.940, 159.500], ["M9", 143.980, 147.500], ["M9", 143.980, 151.500], ["M9", 143.980, 155.500], ["M9", 143.980, 159.500], ["M9", 147.020, 147.500], ["M9", 147.020, 151.500], ["M9", 147.020, 155.500], ["M9", 147.020, 159.500], ["M9", 150.060, 147.500], ["M9", 150.060, 151.500], ["M9", 150.060, 155.500], ["M9", 150.060, 159.500], ["M9", 153.100, 147.500], ["M9", 153.100, 151.500], ["M9", 153.100, 155.500], ["M9", 153.100, 159.500],
  ["M9", 137.900, 197.500], ["M9", 137.900, 201.500], ["M9", 137.900, 205.500], ["M9", 137.900, 209.500], ["M9", 140.940, 197.500], ["M9", 140.940, 201.500], ["M9", 140.940, 205.500], ["M9", 140.940, 209.500], ["M9", 143.980, 197.500], ["M9", 143.980, 201.500], ["M9", 143.980, 205.500], ["M9", 143.980, 209.500], ["M9", 147.020, 197.500], ["M9", 147.020, 201.500], ["M9", 147.020, 205.500], ["M9", 147.020, 209.500], ["M9", 150.060, 197.500], ["M9", 150.060, 201.500], ["M9", 150.060, 205.500], ["M9", 150.060, 209.500], ["M9", 153.100, 197.500], ["M9", 153.100, 201.500], ["M9", 153.100, 205.500], ["M9", 153.100, 209.500],
  ["M9", 137.900, 247.500], ["M9", 137.900, 251.500], ["M9", 137.900, 255.500], ["M9", 137.900, 259.500], ["M9", 140.940, 247.500], ["M9", 140.940, 251.500], ["M9", 140.940, 255.500], ["M9", 140.940, 259.500], ["M9", 143.980, 247.500], ["M9", 143.980, 251.500], ["M9", 143.980, 255.500], ["M9", 143.980, 259.500], ["M9", 147.020, 247.500], ["M9", 147.020, 251.500], ["M9", 147.020, 255.500], ["M9", 147.020, 259.500], ["M9", 150.060, 247.500], ["M9", 150.060, 251.500], ["M9", 150.060, 255.500], ["M9", 150.060, 259.500], ["M9", 153.100, 247.500], ["M9", 153.100, 251.500], ["M9", 153.100, 255.500], ["M9", 153.100, 259.500],
  ["M9", 137.900, 297.500], ["M9", 137.900, 301.500], ["M9", 137.900, 305.500], ["M9", 137.900, 309.500], ["M9", 140.940, 297.500], ["M9", 140.940, 301.500], ["M9", 140.940, 305.500], ["M9", 140.940, 309.500], ["M9", 143.980, 297.500], ["M9", 143.980, 301.500], ["M9", 143.980, 305.500], ["M9", 143.980, 309.500], ["M9", 147.020, 297.500], ["M9", 147.020, 301.500], ["M9", 147.020, 305.500], ["M9", 147.020, 309.500], ["M9", 150.060, 297.500], ["M9", 150.060, 301.500], ["M9", 150.060, 305.500], ["M9", 150.060, 309.500], ["M9", 153.100, 297.500], ["M9", 153.100, 301.500], ["M9", 153.100, 305.500], ["M9", 153.100, 309.500],
  ["M9", 137.900, 347.500], ["M9", 137.900, 351.500], ["M9", 137.900, 355.500], ["M9", 137.900, 359.500], ["M9", 140.940, 347.500], ["M9", 140.940, 351.500], ["M9", 140.940, 355.500], ["M9", 140.940, 359.500], ["M9", 143.980, 347.500], ["M9", 143.980, 351.500], ["M9", 143.980, 355.500], ["M9", 143.980, 359.500], ["M9", 147.020, 347.500], ["M9", 147.020, 351.500], ["M9", 147.020, 355.500], ["M9", 147.020, 359.500], ["M9", 150.060, 347.500], ["M9", 150.060, 351.500], ["M9", 150.060, 355.500], ["M9", 150.060, 359.500], ["M9", 153.100, 347.500], ["M9", 153.100, 351.500], ["M9", 153.100, 355.500], ["M9", 153.100, 359.500],
  ["M9", 137.900, 397.500], ["M9", 137.900, 401.500], ["M9", 137.900, 405.500], ["M9", 137.900, 409.500], ["M9", 140.940, 397.500], ["M9", 140.940, 401.500], ["M9", 140.940, 405.500], ["M9", 140.940, 409.500], ["M9", 143.980, 397.500], ["M9", 143.980, 401.500], ["M9", 143.980, 405.500], ["M9", 143.980, 409.500], ["M9", 147.020, 397.500], ["M9", 147.020, 401.500], ["M9", 147.020, 405.500], ["M9", 147.020, 409.500], ["M9", 150.060, 397.500], ["M9", 150.060, 401.500], ["M9", 150.060, 405.500], ["M9", 150.060, 409.500], ["M9", 153.100, 397.500], ["M9", 153.100, 401.500], ["M9", 153.100, 405.500], ["M9", 153.100, 409.500],
  ["M9", 187.900, 47.500], ["M9", 187.900, 51.500], ["M9", 187.900, 55.500], ["M9", 187.900, 59.500], ["M9", 190.940, 47.500], ["M9", 190.940, 51.500], ["M9", 190.940, 55.500], ["M9", 190.940, 59.500], ["M9", 193.980, 47.500], ["M9", 193.980, 51.500], ["M9", 193.980, 55.500], ["M9", 193.980, 59.500], ["M9", 197.020, 47.500], ["M9", 197.020, 51.500], ["M9", 197.020, 55.500], ["M9", 197.020, 59.500], ["M9", 200.060, 47.500], ["M9", 200.060, 51.500], ["M9", 200.060, 55.500], ["M9", 200.060, 59.500], ["M9", 203.100, 47.500], ["M9", 203.100, 51.500], ["M9", 203.100, 55.500], ["M9", 203.100, 59.500],
  ["M9", 187.900, 97.500], ["M9", 187.900, 101.500], ["M9", 187.900, 105.500], ["M9", 187.900, 109.500], ["M9", 190.940, 97.500], ["M9", 190.940, 101.500], ["M9", 190.940, 105.500], ["M9", 190.940, 109.500], ["M9", 193.980, 97.500], ["M9", 193.980, 101.500], ["M9", 193.980, 105.500], ["M9", 193.980, 109.500], ["M9", 197.020, 97.500], ["M9", 197.020, 101.500], ["M9", 197.020, 105.500], ["M9", 197.020, 109.500], ["M9", 200.060, 97.500], ["M9", 200.060, 101.500], ["M9", 200.060, 105.500], ["M9", 200.060, 109.500], ["M9", 203.100, 97.500], ["M9", 203.100, 101.500], ["M9", 203.100, 105.500], ["M9", 203.100, 109.500],
  ["M9", 187.900, 147.500], ["M9", 187.900, 151.500], ["M9", 187.900, 155.500], ["M9", 187.900, 159.500], ["M9", 190.940, 147.500], ["M9", 190.940, 151.500], ["M9", 190.940, 155.500], ["M9", 190.940, 159.500], ["M9", 193.980, 147.500], ["M9", 193.980, 151.500], ["M9", 193.980, 155.500], ["M9", 193.980, 159.500], ["M9", 197.020, 147.500], ["M9", 197.020, 151.500], ["M9", 197.020, 155.500], ["M9", 197.020, 159.500], ["M9", 200.060, 147.500], ["M9", 200.060, 151.500], ["M9", 200.060, 155.500], ["M9", 200.060, 159.500], ["M9", 203.100, 147.500], ["M9", 203.100, 151.500], ["M9", 203.100, 155.500], ["M9", 203.100, 159.500],
  ["M9", 187.900, 197.500], ["M9", 187.900, 201.500], ["M9", 187.900, 205.500], ["M9", 187.900, 209.500], ["M9", 190.940, 197.500], ["M9", 190.940, 201.500], ["M9", 190.940, 205.500], ["M9", 190.940, 209.500], ["M9", 193.980, 197.500], ["M9", 193.980, 201.500], ["M9", 193.980, 205.500], ["M9", 193.980, 209.500], ["M9", 197.020, 197.500], ["M9", 197.020, 201.500], ["M9", 197.020, 205.500], ["M9", 197.020, 209.500], ["M9", 200.060, 197.500], ["M9", 200.060, 201.500], ["M9", 200.060, 205.500], ["M9", 200.060, 209.500], ["M9", 203.100, 197.500], ["M9", 203.100, 201.500], ["M9", 203.100, 205.500], ["M9", 203.100, 209.500],
  ["M9", 187.900, 247.500], ["M9", 187.900, 251.500], ["M9", 187.900, 255.500], ["M9", 187.900, 259.500], ["M9", 190.940, 247.500], ["M9", 190.940, 251.500], ["M9", 190.940, 255.500], ["M9", 190.940, 259.500], ["M9", 193.980, 247.500], ["M9", 193.980, 251.500], ["M9", 193.980, 255.500], ["M9", 193.980, 259.500], ["M9", 197.020, 247.500], ["M9", 197.020, 251.500], ["M9", 197.020, 255.500], ["M9", 197.020, 259.500], ["M9", 200.060, 247.500], ["M9", 200.060, 251.500], ["M9", 200.060, 255.500], ["M9", 200.060, 259.500], ["M9", 203.100, 247.500], ["M9", 203.100, 251.500], ["M9", 203.100, 255.500], ["M9", 203.100, 259.500],
  ["M9", 187.900, 297.500], ["M9", 187.900, 301.500], ["M9", 187.900, 305.500], ["M9", 187.900, 309.500], ["M9", 190.940, 297.500], ["M9", 190.940, 301.500], ["M9", 190.940, 305.500], ["M9", 190.940, 309.500], ["M9", 193.980, 297.500], ["M9", 193.980, 301.500], ["M9", 193.980, 305.500], ["M9", 193.980, 309.500], ["M9", 197.020, 297.500], ["M9", 197.020, 301.500], ["M9", 197.020, 305.500], ["M9", 197.020, 309.500], ["M9", 200.060, 297.500], ["M9", 200.060, 301.500], ["M9", 200.060, 305.500], ["M9", 200.060, 309.500], ["M9", 203.100, 297.500], ["M9", 203.100, 301.500], ["M9", 203.100, 305.500], ["M9", 203.100, 309.500],
  ["M9", 187.900, 347.500], ["M9", 187.900, 351.500], ["M9", 187.900, 355.500], ["M9", 187.900, 359.500], ["M9", 190.940, 347.500], ["M9", 190.940, 351.500], ["M9", 190.940, 355.500], ["M9", 190.940, 359.500], ["M9", 193.980, 347.500], ["M9", 193.980, 351.500], ["M9", 193.980, 355.500], ["M9", 193.980, 359.500], ["M9", 197.020, 347.500], ["M9", 197.020, 351.500], ["M9", 197.020, 355.500], ["M9", 197.020, 359.500], ["M9", 200.060, 347.500], ["M9", 200.060, 351.500], ["M9", 200.060, 355.500], ["M9", 200.060, 359.500], ["M9", 203.100, 347.500], ["M9", 203.100, 351.500], ["M9", 203.100, 355.500], ["M9", 203.100, 359.500],
  ["M9", 187.900, 397.500], ["M9", 187.900, 401.500], ["M9", 187.900, 405.500], ["M9", 187.900, 409.500], ["M9", 190.940, 397.500], ["M9", 190.940, 401.500], ["M9", 190.940, 405.500], ["M9", 190.940, 409.500], ["M9", 193.980, 397.500], ["M9", 193.980, 401.500], ["M9", 193.980, 405.500], ["M9", 193.980, 409.500], ["M9", 197.020, 397.500], ["M9", 197.020, 401.500], ["M9", 197.020, 405.500], ["M9", 197.020, 409.500], ["M9", 200.060, 397.500], ["M9", 200.060, 401.500], ["M9", 200.060, 405.500], ["M9", 200.060, 409.500], ["M9", 203.100, 397.500], ["M9", 203.100, 401.500], ["M9", 203.100, 405.500], ["M9", 203.100, 409.500],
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
reason = "asserted asynchronously and released through two-flop reset synchronizers in each domain that uses them; reg_clk logic takes the core reset only from its synchronizer through one more flop"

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
