# Release 1.6: the collide tile at 1.2 GHz, in release 1.5's outline and pins
include = "signoff/collide_tile_fast.limits.toml"
name = "collide_tile-fast"
design = "designs/collide_tile_fast.json"

[files]
synth = "build/collide_tile_fast/1_synth.v"
def = "build/collide_tile_fast/6_final.def"
gds = "build/collide_tile_fast/6_final.gds"

# Power over the tile bench's four back-to-back strips, up to the reset that
# ends the workload run
[power]
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/collide_tile_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/collide_tile_fast_shift.sdc"]

# The tile bench holds the three row-buffer macros, wired as the top wires them
[[macro]]
name = "fakeregfile_128x64"
model = ["build/abacus_lbm_metal/src/rtl/macro/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch, open while the clock is low, so that the next chain's first flop can't take the new bit in the same edge"

[[allow]]
what = "constant_output"
names = [
    "rowbuf_write_data[98]", "rowbuf_write_data[99]", "rowbuf_write_data[100]", "rowbuf_write_data[101]", "rowbuf_write_data[102]", "rowbuf_write_data[103]",
    "rowbuf_write_data[104]", "rowbuf_write_data[105]", "rowbuf_write_data[106]", "rowbuf_write_data[107]", "rowbuf_write_data[108]", "rowbuf_write_data[109]",
    "rowbuf_write_data[110]", "rowbuf_write_data[111]", "rowbuf_write_data[112]", "rowbuf_write_data[113]", "rowbuf_write_data[114]", "rowbuf_write_data[115]",
    "rowbuf_write_data[116]", "rowbuf_write_data[117]", "rowbuf_write_data[118]", "rowbuf_write_data[119]", "rowbuf_write_data[120]", "rowbuf_write_data[121]",
    "rowbuf_write_data[122]", "rowbuf_write_data[123]", "rowbuf_write_data[124]", "rowbuf_write_data[125]", "rowbuf_write_data[126]", "rowbuf_write_data[127]",
    "rowbuf_write_data[178]", "rowbuf_write_data[179]", "rowbuf_write_data[180]", "rowbuf_write_data[181]", "rowbuf_write_data[182]", "rowbuf_write_data[183]",
    "rowbuf_write_data[184]", "rowbuf_write_data[185]", "rowbuf_write_data[186]", "rowbuf_write_data[187]", "rowbuf_write_data[188]", "rowbuf_write_data[189]",
    "rowbuf_write_data[190]", "rowbuf_write_data[191]",
]
reason = "row-buffer macro 1 holds the high 34 of the middle row's 98 bits and macro 2 the south row's 50; their upper 30 and 14 data bits are written as zero"

[[allow]]
what = "unread_input"
names = [
    "rowbuf_read_data[98]", "rowbuf_read_data[99]", "rowbuf_read_data[100]", "rowbuf_read_data[101]", "rowbuf_read_data[102]", "rowbuf_read_data[103]",
    "rowbuf_read_data[104]", "rowbuf_read_data[105]", "rowbuf_read_data[106]", "rowbuf_read_data[107]", "rowbuf_read_data[108]", "rowbuf_read_data[109]",
    "rowbuf_read_data[110]", "rowbuf_read_data[111]", "rowbuf_read_data[112]", "rowbuf_read_data[113]", "rowbuf_read_data[114]", "rowbuf_read_data[115]",
    "rowbuf_read_data[116]", "rowbuf_read_data[117]", "rowbuf_read_data[118]", "rowbuf_read_data[119]", "rowbuf_read_data[120]", "rowbuf_read_data[121]",
    "rowbuf_read_data[122]", "rowbuf_read_data[123]", "rowbuf_read_data[124]", "rowbuf_read_data[125]", "rowbuf_read_data[126]", "rowbuf_read_data[127]",
    "rowbuf_read_data[178]", "rowbuf_read_data[179]", "rowbuf_read_data[180]", "rowbuf_read_data[181]", "rowbuf_read_data[182]", "rowbuf_read_data[183]",
    "rowbuf_read_data[184]", "rowbuf_read_data[185]", "rowbuf_read_data[186]", "rowbuf_read_data[187]", "rowbuf_read_data[188]", "rowbuf_read_data[189]",
    "rowbuf_read_data[190]", "rowbuf_read_data[191]",
]
reason = "the same 44 bits of macros 1 and 2 carry no row data, so the tile reads none of them back"

# Port budgets of the tile at release 1.5's shares of the 833 ps cycle; the
# row-buffer macros' timing does not scale with the clock
[[timing.port]]
name = ["site_in_*"]
modes = ["func"]
input_ns = [0.020, 0.45815]

[[timing.port]]
name = ["site_out_*"]
modes = ["func"]
output_ns = [-0.030, 0.45815]

[[timing.port]]
name = ["result_bus_in*"]
modes = ["func"]
input_ns = [0.020, 0.4998]

[[timing.port]]
name = ["result_bus_out*"]
modes = ["func"]
output_ns = [-0.030, 0.4998]

[[timing.port]]
name = ["cfg_*", "core_rst_n", "scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.020, 0.4165]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.030, 0.1666]

[[timing.port]]
name = ["rowbuf_read_data*"]
input_ns = [0.1162, 0.2098]

[[timing.port]]
name = ["rowbuf_read_enable*", "rowbuf_read_address*", "rowbuf_write_*"]
output_ns = [0.0, 0.120]

[[timing.port]]
name = ["site_in_*", "result_bus_in*", "cfg_*", "core_rst_n", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = ["site_out_*", "result_bus_out*", "scan_out*"]
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
