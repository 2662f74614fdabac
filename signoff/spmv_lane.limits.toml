kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.8

[power.macro_mw]
fakeram_256x64 = 8.0
fakeregfile_64x64 = 5.0

# outline at RTL freeze: 140.94 x 93.96 um, 52% starting utilization, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 13243
