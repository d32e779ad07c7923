# Traversal partition (rt_part), hardened once and placed eight times in the tile
include = "signoff/rt_part.limits.toml"
design = "designs/rt_part.json"

[files]
synth = "build/part/synth/rt_part.v"
def = "build/part/6_final.def"
gds = "build/part/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rt_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rt_part/shift.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/rt_part/off.sdc"]

# Port budgets inside the tile: the top keeps 380 ps of every input and 400 ps of
# every output (clamp and 150 um of M7 to the far row included)
[[timing.port]]
name = "*"
modes = ["func", "off", "shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25

# SRAMs: the kit's LEF, our models, and Liberty copies without internal power
[[macro]]
name = "fakeram7_64x256"
lib = "build/flow/lib/fakeram7_64x256.lib"
model = ["sim/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/flow/lib/fakeram7_128x64.lib"
model = ["sim/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x128"
lib = "build/flow/lib/fakeram_256x128.lib"
model = ["sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/flow/lib/fakeregfile_64x64.lib"
model = ["sim/models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after the first placement"

# Peak load: the workload run's steady window, with every partition full. The SRAMs'
# Liberty copies above carry no internal power, and the locked macro_mw adds their read
# power.
[power]
mode = "func"
workload = "+test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Coverage: code that no input reaches in this build
[[coverage.exclude]]
module = "rt_nc_hit_queue"
text = ["else if (cooldown != 3'd0) begin"]
reason = "at three lanes GAP is 2 and COOLDOWN is 0, so the issue spacing count is never above 0; it counts only in a two-lane build"
