include = ["signoff/encoder.limits.toml", "signoff/encoder.bumps.toml"]
design = "design.json"

# The power workload: full-rate coding of noise frames, the heavier of the two, since it drew 379.35 mW
# against 291.92 mW for BIST, each with the engines' own run of it (T12 after ECO 9, runs/ir-workloads.rst)
# BIST on all 56 SRAMs is the other, with the engine's run of that workload:
# -D workload=test=bist,seed=7 -D engine_run=build/signoff/engine-bist
[vars]
workload = "test=workload,seed=1"
engine_run = "build/signoff/engine"

# The flow variant whose layout is judged: base, or eco once make encoder-eco has run (-D layout=eco)
layout = "base"

# Both workloads print the window of their steady part
[power]
workload = "$workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/flow/encoder/results/asap7/encoder/base/1_2_yosys.v"
odb = "build/flow/encoder/results/asap7/encoder/$layout/6_final.odb"
gds = "build/flow/encoder/results/asap7/encoder/$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/encoder_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encoder_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/encoder_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/encoder_bist.sdc"]

[[macro]]
name = "engine"
lef = "build/flow/engine/results/asap7/engine/base/engine.lef"
gds = "build/flow/engine/results/asap7/engine/base/6_final.gds"
lib = { slow = "build/flow/engine/results/asap7/engine/base/engine_slow.lib", typical = "build/flow/engine/results/asap7/engine/base/engine_typical.lib", fast = "build/flow/engine/results/asap7/engine/base/engine_fast.lib" }
report = "$engine_run/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout; the RTL drives scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the ends of scan segments and chains, transparent while their clock is low"

# Constant AXI fields: every burst starts on a 32-byte beat and is at most 16 beats long
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "the writer issues only 32-byte aligned bursts of at most 16 beats, so the low five address bits and the top four length bits are always zero"

# Clock-domain crossings of the top (apb_clk, tck and clk are asynchronous)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.abort_ack", "u_apb_regs.abort_request", "u_apb_regs.config_ack", "u_apb_regs.config_loaded", "u_apb_regs.config_request", "u_apb_regs.status_ack", "u_apb_regs.status_request", "u_tap_ctrl.control_toggle", "u_tap_ctrl.status_ack", "u_tap_ctrl.status_request"]
reason = "request and acknowledge toggles between apb_clk, tck and clk, each into a two-stage synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.meta", "u_rst_sync.rst_out_n"]
reason = "the core reset is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_regs.u_apb_reset_sync.meta", "u_apb_regs.u_apb_reset_sync.rst_out_n"]
reason = "the APB reset is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_tap_ctrl.u_tck_reset_sync.rst_out_n"]
reason = "the TAP's synchronised reset, released in the tck domain"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "TRST resets the TAP controller asynchronously, as IEEE 1149.1 requires; tck is stopped while it is low"

[[crossing]]
scheme = "qualified"
from = ["u_tap_ctrl.status_hold", "u_tap_ctrl.control", "u_apb_regs.status_hold", "u_apb_regs.event_hold", "u_apb_regs.config_hold"]
reason = "held words, taken in the other domain only after the matching request or acknowledge toggle has passed its synchroniser"
