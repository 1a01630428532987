include = "signoff/engine.limits.toml"
design = "designs/engine.json"

# The power workload: full-rate coding of noise tiles, the heavier of the two, since it drew 43.66 mW
# against 34.18 mW for BIST on all seven SRAMs (E16, runs/ir-workloads.rst)
# BIST is the other: -D workload=test=bist,seed=3
[vars]
workload = "test=noise,seed=13"

# The flow variant whose layout is judged: base, or eco once make engine-eco has run (-D layout=eco)
layout = "base"

# Both workloads print the window of their steady part
[power]
workload = "$workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/flow/engine/results/asap7/engine/base/1_2_yosys.v"
odb = "build/flow/engine/results/asap7/engine/$layout/6_final.odb"
gds = "build/flow/engine/results/asap7/engine/$layout/6_final.gds"

# Port budgets: each engine port meets a register of the top's column stage, and the 1 ns path
# between the two registers is split in halves (see the specification's floorplan and clocking)
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Driver and load of every port: a column-stage register of the top through its pin buffer
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/engine_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/engine_bist.sdc"]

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
