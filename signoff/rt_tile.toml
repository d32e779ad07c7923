# Ray traversal tile (rt_tile): the always-on top with eight hardened partitions
include = "signoff/rt_tile.limits.toml"
design = "designs/rt_tile.json"

[files]
synth = "$tile_build/synth/rt_tile.v"
def = "$tile_build/6_final.def"
gds = "$tile_build/6_final.gds"

# The partition's abstract and timing views, written from the routed partition with its
# own clock tree; -D part_views=FOLDER points at others
[vars]
part_views = "build/part/views"
# The top's own build; -D tile_build=FOLDER points at another copy of it
tile_build = "build/tile"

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
gds = "build/part/6_final.gds"
lib = { slow = "$part_views/rt_part_SS.lib", typical = "$part_views/rt_part_TT.lib", fast = "$part_views/rt_part_FF.lib" }
report = "build/signoff/rt_part/report.json"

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

# AHB-Lite: the register block tells a transfer by htrans[1] alone, which NONSEQ and
# SEQ set and IDLE and BUSY clear
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite subordinate that inserts no wait states after BUSY needs only htrans[1] to tell a transfer"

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
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "in test mode the synchronizers' bypass passes both resets straight to the registers, for scan capture"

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

# Peak load: the workload run's steady window. The SRAMs' Liberty copies above carry no
# internal power, and each partition counts with its own run's power. The feed points lie
# on the M9 straps under each bump of the bump map (flow/tile/bumps.csv), three a strap,
# as the floorplan stage writes them to build/tile/power_sources.toml.
[power]
mode = "func"
workload = "+test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["M9", 14.768, 35.000], ["M9", 14.768, 40.000], ["M9", 14.768, 45.000], ["M9", 119.768, 35.000], ["M9", 119.768, 40.000], ["M9", 119.768, 45.000], ["M9", 224.768, 35.000], ["M9", 224.768, 40.000], ["M9", 224.768, 45.000], ["M9", 314.768, 35.000], ["M9", 314.768, 40.000], ["M9", 314.768, 45.000], ["M9", 419.768, 35.000], ["M9", 419.768, 40.000], ["M9", 419.768, 45.000], ["M9", 524.768, 35.000], ["M9", 524.768, 40.000], ["M9", 524.768, 45.000], ["M9", 614.768, 35.000], ["M9", 614.768, 40.000], ["M9", 614.768, 45.000], ["M9", 719.768, 35.000], ["M9", 719.768, 40.000], ["M9", 719.768, 45.000]]
sources.VDD_RT = [["M9", 24.768, 85.000], ["M9", 24.768, 90.000], ["M9", 24.768, 95.000], ["M9", 24.768, 185.000], ["M9", 24.768, 190.000], ["M9", 24.768, 195.000], ["M9", 24.768, 285.000], ["M9", 24.768, 290.000], ["M9", 24.768, 295.000], ["M9", 69.768, 135.000], ["M9", 69.768, 140.000], ["M9", 69.768, 145.000], ["M9", 69.768, 235.000], ["M9", 69.768, 240.000], ["M9", 69.768, 245.000], ["M9", 69.768, 335.000], ["M9", 69.768, 340.000], ["M9", 69.768, 345.000], ["M9", 114.768, 85.000], ["M9", 114.768, 90.000], ["M9", 114.768, 95.000], ["M9", 114.768, 185.000], ["M9", 114.768, 190.000], ["M9", 114.768, 195.000], ["M9", 114.768, 285.000], ["M9", 114.768, 290.000], ["M9", 114.768, 295.000], ["M9", 174.768, 135.000], ["M9", 174.768, 140.000], ["M9", 174.768, 145.000], ["M9", 174.768, 235.000], ["M9", 174.768, 240.000], ["M9", 174.768, 245.000], ["M9", 174.768, 335.000], ["M9", 174.768, 340.000], ["M9", 174.768, 345.000], ["M9", 219.768, 85.000], ["M9", 219.768, 90.000], ["M9", 219.768, 95.000], ["M9", 219.768, 185.000], ["M9", 219.768, 190.000], ["M9", 219.768, 195.000], ["M9", 219.768, 285.000], ["M9", 219.768, 290.000], ["M9", 219.768, 295.000], ["M9", 264.768, 135.000], ["M9", 264.768, 140.000], ["M9", 264.768, 145.000], ["M9", 264.768, 235.000], ["M9", 264.768, 240.000], ["M9", 264.768, 245.000], ["M9", 264.768, 335.000], ["M9", 264.768, 340.000], ["M9", 264.768, 345.000], ["M9", 324.768, 85.000], ["M9", 324.768, 90.000], ["M9", 324.768, 95.000], ["M9", 324.768, 185.000], ["M9", 324.768, 190.000], ["M9", 324.768, 195.000], ["M9", 324.768, 285.000], ["M9", 324.768, 290.000], ["M9", 324.768, 295.000], ["M9", 369.768, 135.000], ["M9", 369.768, 140.000], ["M9", 369.768, 145.000], ["M9", 369.768, 235.000], ["M9", 369.768, 240.000], ["M9", 369.768, 245.000], ["M9", 369.768, 335.000], ["M9", 369.768, 340.000], ["M9", 369.768, 345.000], ["M9", 414.768, 85.000], ["M9", 414.768, 90.000], ["M9", 414.768, 95.000], ["M9", 414.768, 185.000], ["M9", 414.768, 190.000], ["M9", 414.768, 195.000], ["M9", 414.768, 285.000], ["M9", 414.768, 290.000], ["M9", 414.768, 295.000], ["M9", 474.768, 135.000], ["M9", 474.768, 140.000], ["M9", 474.768, 145.000], ["M9", 474.768, 235.000], ["M9", 474.768, 240.000], ["M9", 474.768, 245.000], ["M9", 474.768, 335.000], ["M9", 474.768, 340.000], ["M9", 474.768, 345.000], ["M9", 519.768, 85.000], ["M9", 519.768, 90.000], ["M9", 519.768, 95.000], ["M9", 519.768, 185.000], ["M9", 519.768, 190.000], ["M9", 519.768, 195.000], ["M9", 519.768, 285.000], ["M9", 519.768, 290.000], ["M9", 519.768, 295.000], ["M9", 564.768, 135.000], ["M9", 564.768, 140.000], ["M9", 564.768, 145.000], ["M9", 564.768, 235.000], ["M9", 564.768, 240.000], ["M9", 564.768, 245.000], ["M9", 564.768, 335.000], ["M9", 564.768, 340.000], ["M9", 564.768, 345.000], ["M9", 624.768, 85.000], ["M9", 624.768, 90.000], ["M9", 624.768, 95.000], ["M9", 624.768, 185.000], ["M9", 624.768, 190.000], ["M9", 624.768, 195.000], ["M9", 624.768, 285.000], ["M9", 624.768, 290.000], ["M9", 624.768, 295.000], ["M9", 669.768, 135.000], ["M9", 669.768, 140.000], ["M9", 669.768, 145.000], ["M9", 669.768, 235.000], ["M9", 669.768, 240.000], ["M9", 669.768, 245.000], ["M9", 669.768, 335.000], ["M9", 669.768, 340.000], ["M9", 669.768, 345.000], ["M9", 714.768, 85.000], ["M9", 714.768, 90.000], ["M9", 714.768, 95.000], ["M9", 714.768, 185.000], ["M9", 714.768, 190.000], ["M9", 714.768, 195.000], ["M9", 714.768, 285.000], ["M9", 714.768, 290.000], ["M9", 714.768, 295.000], ["M9", 774.768, 135.000], ["M9", 774.768, 140.000], ["M9", 774.768, 145.000], ["M9", 774.768, 235.000], ["M9", 774.768, 240.000], ["M9", 774.768, 245.000], ["M9", 774.768, 335.000], ["M9", 774.768, 340.000], ["M9", 774.768, 345.000]]
sources.VSS = [["M9", 19.768, 135.000], ["M9", 19.768, 140.000], ["M9", 19.768, 145.000], ["M9", 19.768, 235.000], ["M9", 19.768, 240.000], ["M9", 19.768, 245.000], ["M9", 19.768, 335.000], ["M9", 19.768, 340.000], ["M9", 19.768, 345.000], ["M9", 64.768, 35.000], ["M9", 64.768, 40.000], ["M9", 64.768, 45.000], ["M9", 64.768, 85.000], ["M9", 64.768, 90.000], ["M9", 64.768, 95.000], ["M9", 64.768, 185.000], ["M9", 64.768, 190.000], ["M9", 64.768, 195.000], ["M9", 64.768, 285.000], ["M9", 64.768, 290.000], ["M9", 64.768, 295.000], ["M9", 124.768, 135.000], ["M9", 124.768, 140.000], ["M9", 124.768, 145.000], ["M9", 124.768, 235.000], ["M9", 124.768, 240.000], ["M9", 124.768, 245.000], ["M9", 124.768, 335.000], ["M9", 124.768, 340.000], ["M9", 124.768, 345.000], ["M9", 169.768, 35.000], ["M9", 169.768, 40.000], ["M9", 169.768, 45.000], ["M9", 169.768, 85.000], ["M9", 169.768, 90.000], ["M9", 169.768, 95.000], ["M9", 169.768, 185.000], ["M9", 169.768, 190.000], ["M9", 169.768, 195.000], ["M9", 169.768, 285.000], ["M9", 169.768, 290.000], ["M9", 169.768, 295.000], ["M9", 214.768, 135.000], ["M9", 214.768, 140.000], ["M9", 214.768, 145.000], ["M9", 214.768, 235.000], ["M9", 214.768, 240.000], ["M9", 214.768, 245.000], ["M9", 214.768, 335.000], ["M9", 214.768, 340.000], ["M9", 214.768, 345.000], ["M9", 274.768, 35.000], ["M9", 274.768, 40.000], ["M9", 274.768, 45.000], ["M9", 274.768, 85.000], ["M9", 274.768, 90.000], ["M9", 274.768, 95.000], ["M9", 274.768, 185.000], ["M9", 274.768, 190.000], ["M9", 274.768, 195.000], ["M9", 274.768, 285.000], ["M9", 274.768, 290.000], ["M9", 274.768, 295.000], ["M9", 319.768, 135.000], ["M9", 319.768, 140.000], ["M9", 319.768, 145.000], ["M9", 319.768, 235.000], ["M9", 319.768, 240.000], ["M9", 319.768, 245.000], ["M9", 319.768, 335.000], ["M9", 319.768, 340.000], ["M9", 319.768, 345.000], ["M9", 364.768, 35.000], ["M9", 364.768, 40.000], ["M9", 364.768, 45.000], ["M9", 364.768, 85.000], ["M9", 364.768, 90.000], ["M9", 364.768, 95.000], ["M9", 364.768, 185.000], ["M9", 364.768, 190.000], ["M9", 364.768, 195.000], ["M9", 364.768, 285.000], ["M9", 364.768, 290.000], ["M9", 364.768, 295.000], ["M9", 424.768, 135.000], ["M9", 424.768, 140.000], ["M9", 424.768, 145.000], ["M9", 424.768, 235.000], ["M9", 424.768, 240.000], ["M9", 424.768, 245.000], ["M9", 424.768, 335.000], ["M9", 424.768, 340.000], ["M9", 424.768, 345.000], ["M9", 469.768, 35.000], ["M9", 469.768, 40.000], ["M9", 469.768, 45.000], ["M9", 469.768, 85.000], ["M9", 469.768, 90.000], ["M9", 469.768, 95.000], ["M9", 469.768, 185.000], ["M9", 469.768, 190.000], ["M9", 469.768, 195.000], ["M9", 469.768, 285.000], ["M9", 469.768, 290.000], ["M9", 469.768, 295.000], ["M9", 514.768, 135.000], ["M9", 514.768, 140.000], ["M9", 514.768, 145.000], ["M9", 514.768, 235.000], ["M9", 514.768, 240.000], ["M9", 514.768, 245.000], ["M9", 514.768, 335.000], ["M9", 514.768, 340.000], ["M9", 514.768, 345.000], ["M9", 574.768, 35.000], ["M9", 574.768, 40.000], ["M9", 574.768, 45.000], ["M9", 574.768, 85.000], ["M9", 574.768, 90.000], ["M9", 574.768, 95.000], ["M9", 574.768, 185.000], ["M9", 574.768, 190.000], ["M9", 574.768, 195.000], ["M9", 574.768, 285.000], ["M9", 574.768, 290.000], ["M9", 574.768, 295.000], ["M9", 619.768, 135.000], ["M9", 619.768, 140.000], ["M9", 619.768, 145.000], ["M9", 619.768, 235.000], ["M9", 619.768, 240.000], ["M9", 619.768, 245.000], ["M9", 619.768, 335.000], ["M9", 619.768, 340.000], ["M9", 619.768, 345.000], ["M9", 664.768, 35.000], ["M9", 664.768, 40.000], ["M9", 664.768, 45.000], ["M9", 664.768, 85.000], ["M9", 664.768, 90.000], ["M9", 664.768, 95.000], ["M9", 664.768, 185.000], ["M9", 664.768, 190.000], ["M9", 664.768, 195.000], ["M9", 664.768, 285.000], ["M9", 664.768, 290.000], ["M9", 664.768, 295.000], ["M9", 724.768, 135.000], ["M9", 724.768, 140.000], ["M9", 724.768, 145.000], ["M9", 724.768, 235.000], ["M9", 724.768, 240.000], ["M9", 724.768, 245.000], ["M9", 724.768, 335.000], ["M9", 724.768, 340.000], ["M9", 724.768, 345.000], ["M9", 769.768, 35.000], ["M9", 769.768, 40.000], ["M9", 769.768, 45.000], ["M9", 769.768, 85.000], ["M9", 769.768, 90.000], ["M9", 769.768, 95.000], ["M9", 769.768, 185.000], ["M9", 769.768, 190.000], ["M9", 769.768, 195.000], ["M9", 769.768, 285.000], ["M9", 769.768, 290.000], ["M9", 769.768, 295.000]]

# Coverage: code that no input reaches in this build
[[coverage.exclude]]
module = "rt_nc_hit_queue"
text = ["else if (cooldown != 3'd0) begin"]
reason = "at three lanes GAP is 2 and COOLDOWN is 0, so the issue spacing count is never above 0; it counts only in a two-lane build"

[[coverage.exclude]]
module = "rt_power_seq"
text = ["default: begin"]
reason = "the sequencer has seven states in a three-bit register and no transition leads to code 7"

[[coverage.exclude]]
module = "rt_dispatch_start"
text = ["if (rise) begin"]
reason = "IDLE is entered only by reset or a low enable, and both clear enable_q, so an enable that is high in IDLE is always a rising one and the branch without rise is never taken"
