# Release 1.7: the six-tile derivative of release 1.5, on release 1.5's tile
include = ["signoff/abacus_lbm_n6.limits.toml", "signoff/abacus_lbm_n6_power.toml"]
name = "abacus_lbm-n6"
design = "designs/abacus_lbm_n6.json"
# The top merges six tiles into its GDS, which lengthens the decks
patience = 3

[files]
synth = "build/abacus_lbm_n6/1_synth.v"
def = "build/abacus_lbm_n6/6_final.def"
gds = "build/abacus_lbm_n6/6_final.gds"

# Power from the four measured strips of the workload run, ahead of its
# short corner runs
[power]
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/abacus_lbm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/abacus_lbm_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/abacus_lbm_n6/src/rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "collide_tile"
lef = "build/collide_tile/abstract/collide_tile.lef"
gds = "build/collide_tile/6_final.gds"
lib = { slow = "build/collide_tile/abstract/collide_tile_ss.lib", typical = "build/collide_tile/abstract/collide_tile_tt.lib", fast = "build/collide_tile/abstract/collide_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0, "g_tile[0].u_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the top's segment of each chain into the tiles' chains after global placement, so tile 0's scan inputs take the last core-clock flop of each top segment and are held at 0 for the comparison, since with scan_en low the tile ignores them; the RTL passes scan_in through the tiles to scan_out"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "every register is 16 bits wide or less, so HWDATA[31:16] carries nothing, and a sequential transfer is decoded as a non-sequential one, so HTRANS[0] is not read"

[[allow]]
what = "latch"
names = ["scan_lockup_core_*", "scan_lockup_fabric_*"]
reason = "the fabric-domain flops sit inside one top chain between core-clock flops, with a lockup latch at each change of clock: scan_lockup_core_* on core_clk ahead of them and scan_lockup_fabric_* on fabric_clk after them, each open while its launching clock is low, so that the flop on the other clock tree can't take the new bit in the same edge"

# Clock domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the core reset is an asynchronous input, taken through a two-flop synchronizer on core_clk and then used synchronously, as the specification's Resets section requires; fabric_rst_n is the AHB-Lite bus's HRESETn, released on fabric_clk and timed as a bus input, so it is no crossing; the registers behind the front end take it through a two-flop synchronizer, which also covers an asynchronous assertion"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.control_enable"]
to = ["u_run_control.u_enable_sync.stage1"]
reason = "CONTROL.ENABLE enters the core through a two-flop synchronizer, whose output starts, holds and ends a run"

[[crossing]]
scheme = "synchroniser"
from = ["u_run_control.busy", "u_run_control.ready", "u_run_control.config_error", "u_run_control.frame_error", "u_run_control.start_acknowledge"]
reason = "BUSY, READY, the two error bits and the start acknowledge each come from a core register and enter the fabric side through two-flop synchronizers; the acknowledge is a toggle, so one edge carries each decision"

[[crossing]]
scheme = "qualified"
from = ["u_config.config_omega", "u_config.config_rho_in", "u_config.config_ux_in", "u_config.config_uy_in", "u_config.config_width", "u_config.config_rows", "u_config.config_strips"]
to = ["u_run_control.run_omega", "u_run_control.run_rho_in", "u_run_control.run_ux_in", "u_run_control.run_uy_in", "u_run_control.run_width", "u_run_control.run_rows", "u_run_control.run_strips"]
gated_by = ["u_run_control.u_enable_sync.stage2"]
reason = "the run copy is clocked through u_copy_gate only while the synchronized ENABLE is high and the registers are static, and the copy is kept only if ENABLE is still high three core cycles later, longer than the synchronizer's latency"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.progress_request"]
to = ["u_run_control.u_progress_request_sync.stage1"]
reason = "the fabric side's request for the run-progress word is a toggle from a fabric register, taken into the core through a two-flop synchronizer; one edge carries each request"

[[crossing]]
scheme = "synchroniser"
from = ["u_run_control.progress_acknowledge"]
to = ["u_config.u_progress_acknowledge_sync.stage1"]
reason = "the core acknowledges each request by setting a register equal to its synchronized request, and that toggle enters the fabric side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_run_control.progress_busy", "u_run_control.progress_done", "u_run_control.progress_strips"]
to = ["u_config.progress_busy", "u_config.progress_done", "u_config.progress_strips"]
gated_by = ["u_config.u_progress_acknowledge_sync.stage2"]
reason = "the core loads the held word only on a new synchronized request, before it acknowledges, and the fabric side copies it only where its synchronized acknowledge changes, so the word is static whenever the copy samples it; the word takes no core reset, so a core reset never changes it during a sample"
