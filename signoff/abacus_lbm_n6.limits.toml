# Abacus-LBM engine, top level, six tiles: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000                  # ceiling: twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 1.6              # of the 2% per rail; the tile holds the other 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["result_bus_*"]
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.125]
output_ns = [0.0, 1.125]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_cascade_depth"
min = 6
max = 6

[[goal]]
figure = "bench_site_updates_per_cycle"
min = 5.33                     # 98% of N(128-2N)/128 at the smallest accepted depth, N = 6

[[goal]]
figure = "site_updates_of_peak"
value = "bench_site_updates_per_cycle * 128 / (bench_cascade_depth * (128 - 2 * bench_cascade_depth))"
min = 0.98

# Energy per site-update: release 1.5's 317.83 mW over 6.997 sites a cycle at
# 1.06 GHz is 42.85 pJ, and the bound leaves 5% above it
[[goal]]
figure = "energy_pj_per_site_update"
value = "power_mw / (bench_site_updates_per_cycle * 1.06)"
max = 45.0

# Outline at 52% of the free area: 6 tiles of 4,852.5 um2, 21 macros with
# 1.026 um halos at 10.412 x 35.652 um, and the top's 2,808 um2 of placed cells
# over 0.52, 42,310 um2 in all
[[goal]]
figure = "die_area_um2"
max = 42400
