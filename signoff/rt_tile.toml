# Ray traversal tile (rt_tile): the always-on top with eight hardened partitions
include = "signoff/rt_tile.limits.toml"
design = "designs/rt_tile.json"

[files]
synth = "build/tile/synth/rt_tile.v"

# The partition's abstract and timing views, written from the placed partition for the
# top's placement; -D part_views=FOLDER points at others
[vars]
part_views = "build/tile/part_views"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/rt_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rt_tile/shift.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/rt_tile/off.sdc"]

# Drivers and loads of the tile's neighbours, and the scan ports' budgets; in shift
# every port keeps at least the tightest functional budget
[[timing.port]]
name = "*"
modes = ["func", "off"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The partition, hardened on its own (signoff/rt_part.toml), with its SRAMs
[[macro]]
name = "rt_part"
lef = "$part_views/rt_part.lef"
gds = "build/part/views/rt_part.gds"
lib = { slow = "$part_views/rt_part_SS.lib", typical = "$part_views/rt_part_TT.lib", fast = "$part_views/rt_part_FF.lib" }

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
reason = "the top's scan flops are swapped in after its floorplan and stitched into three chains; the partitions' chains are their own"

# Resets and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func", "off"]
reason = "both resets are asserted asynchronously and released through rt_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["rt_pwr_good"]
reason = "the regulator's power-good is an outside pin with no clock"

# Register block (hclk) and core (clk)
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.*"]
to = ["u_reg_bridge.*stage1*"]
reason = "control bits, clear toggles and the root and snapshot request toggles reach clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack_q*", "u_dispatch_start.root_ack*"]
to = ["u_ahb_regs.*stage1*"]
reason = "the snapshot and root acknowledge toggles return to hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.root_hold_q*"]
reason = "the root pointer stands still while its request toggle crosses, and the core takes it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_q*"]
reason = "counters and status stand still while the snapshot acknowledge crosses, and the register block takes them only after the synchronized acknowledge"

[power]
mode = "func"
