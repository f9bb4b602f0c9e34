# Orkney-AJ sign-off configuration

include = "signoff/orkney_aj.limits.toml"
design = "design.json"

# Routed layout after the hold ECO. Give -D layout=build/flow for the layout before it.
[vars]
layout = "build/flow/eco"

[files]
synth = "build/synth/orkney_aj.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# scan ports in both modes, and the other ports in shift, a fifth of the period each way
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# memory port clocks, a divide-by-two of clk_core on each macro clock pin, timed at their fastest waveform;
# every path that they time spans one clk_core cycle, so they carry clk_core's uncertainty
[[timing.clock]]
name = "port_*"
modes = ["func"]
period_ns = 24.436
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "port_*"
modes = ["shift"]
period_ns = 100.0
uncertainty_ns = [0.05, 1.5]

# memories, with the testbench models and the layout's LEF copies that carry antenna gate areas
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lib = { slow = "char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__ss_100C_1v60.lib", typical = "char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__tt_025C_1v80.lib", fast = "char/lib/sky130_sram_1kbyte_1rw1r_32x256_8__ff_n40C_1v95.lib" }
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the eleven chains after placement, so the RTL ties scan_out low and leaves scan_in unread"

# crossings: stop requests and handshakes
[[crossing]]
scheme = "synchroniser"
from = ["l1_stop_req", "l5_stop_req"]
to = ["u_band_l1.u_stop_core.stage", "u_band_l1.u_stop_lx.stage", "u_band_l5.u_stop_core.stage", "u_band_l5.u_stop_lx.stage"]
reason = "each front end's stop request is an asynchronous four-phase level, synchronized by two flops in its band clock and in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer_l1.u_fifo.write_gray", "u_framer_l5.u_fifo.write_gray"]
reason = "the sample FIFO's write pointer is Gray coded, so one bit changes per write and the synchronized pointer is at most one write behind"

[[crossing]]
scheme = "synchroniser"
from = ["u_band_l1.lx_active", "u_band_l1.lx_held", "u_band_l5.lx_active", "u_band_l5.lx_held"]
reason = "the band clock side's active and held flags are registered levels that the core reads only through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_band_l1.restart_request", "u_band_l5.restart_request"]
reason = "the overrun restart request is a registered level that stays high while the core side is in its overrun state"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_sync.request", "u_ring.u_config_sync.acknowledge", "u_ring.u_status_sync.request", "u_ring.u_status_sync.acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, registered levels that change only after the other side's level has been seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.hist_request", "u_ring.hist_answer_ready"]
reason = "the history read request and its ready flag form a four-phase handshake of registered levels"

# crossings: data held still under a handshake or a pointer
[[crossing]]
scheme = "qualified"
from = ["u_framer_l1.u_fifo.storage", "u_framer_l5.u_fifo.storage"]
reason = "a FIFO word is read only at an address that the synchronized write pointer has passed, so it was written at least two core cycles before"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sync.snapshot", "u_ring.u_status_sync.snapshot"]
reason = "the snapshot holds still from the request's rise until the acknowledge has fallen, and is captured when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_ring.hist_request_address", "u_ring.hist_answer"]
reason = "the history address holds still while the request is high, and the answer while its ready flag is high, and each is taken when the synchronized level is first seen"

# crossings: resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_l1_n", "rst_l5_n", "rst_ring_n"]
to = ["u_rst_core.stage", "u_rst_l1.stage", "u_rst_l5.stage", "u_rst_ring.stage", "u_rst_ring_config.stage", "u_band_l1.u_band_reset.stage", "u_band_l5.u_band_reset.stage"]
reason = "each reset asserts asynchronously and is released through two flops in each clock that it clears, and each band reset is also taken into clk_core through two flops as a synchronous clear"

# crossings: test controls
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "scan_mode and scan_en are low in functional operation and change only between test phases, while the clocks are stopped"

# scan mode with reset ports held low: node 5 serves a packet from the first clk_ring edge
[[extra_bench]]
top = "scan_mode_tb"
files = ["tb/scan_mode_tb.sv"]
plusargs = ["+held=all", "+held=core", "+held=ring", "+held=all +late"]

# coverage: the one branch that functional mode cannot reach
[[coverage.exclude]]
module = "ring_node"
text = ["end else if (commit) begin"]
reason = "the register file's clock gate opens only while commit is high or the core reset is held, both registered in clk_ring and sampled in the low phase before each edge, so no edge outside reset has commit low; only scan_en high at a clk_ring edge, which is scan shift, reaches that arm"

# Releases 2.0 and 2.1 have their views held to a rebuild of their own commits, 41afe1a and 096d017
# (each release's README names the run). Revision 2.2 changes the RTL, so its build differs from them.

# release 2.2: each committed view equals the one that the hand-off writes from this layout; the
# checksums hold the GDS, both netlists and the three SPEF files to the rebuild as well
[[rebuilt]]
committed = "release-2.2/orkney_aj.lef"
built = "build/handoff/orkney_aj.lef"

[[rebuilt]]
committed = "release-2.2/orkney_aj_func.sdc"
built = "build/handoff/orkney_aj_func.sdc"

[[rebuilt]]
committed = "release-2.2/orkney_aj_shift.sdc"
built = "build/handoff/orkney_aj_shift.sdc"

[[rebuilt]]
committed = "release-2.2/orkney_aj_func_ss_100C_1v60.lib"
built = "build/handoff/orkney_aj_func_ss_100C_1v60.lib"

[[rebuilt]]
committed = "release-2.2/orkney_aj_func_tt_025C_1v80.lib"
built = "build/handoff/orkney_aj_func_tt_025C_1v80.lib"

[[rebuilt]]
committed = "release-2.2/orkney_aj_func_ff_n40C_1v95.lib"
built = "build/handoff/orkney_aj_func_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "release-2.2/orkney_aj_shift_ss_100C_1v60.lib"
built = "build/handoff/orkney_aj_shift_ss_100C_1v60.lib"

[[rebuilt]]
committed = "release-2.2/orkney_aj_shift_tt_025C_1v80.lib"
built = "build/handoff/orkney_aj_shift_tt_025C_1v80.lib"

[[rebuilt]]
committed = "release-2.2/orkney_aj_shift_ff_n40C_1v95.lib"
built = "build/handoff/orkney_aj_shift_ff_n40C_1v95.lib"

[[rebuilt]]
committed = "release-2.2/scan_chains.csv"
built = "build/handoff/scan_chains.csv"

[[rebuilt]]
committed = "release-2.2/SHA256SUMS"
built = "build/handoff/SHA256SUMS"


# layout decks, with the kit's density rules after fill
[decks]
density = true
