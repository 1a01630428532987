include = ["signoff/encoder.limits.toml", "signoff/encoder.bumps.toml"]
design = "design.json"

# The power workload: full-rate coding of noise frames; all-SRAM BIST is the other (-D workload=...)
[vars]
workload = "test=workload,seed=1"

[power]
workload = "$workload"

[files]
synth = "build/flow/encoder/results/asap7/encoder/base/1_2_yosys.v"
odb = "build/flow/encoder/results/asap7/encoder/base/6_final.odb"
gds = "build/flow/encoder/results/asap7/encoder/base/6_final.gds"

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
