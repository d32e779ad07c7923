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
sources.VDD = [["M9", 22.893, 35.000], ["M9", 22.893, 40.000], ["M9", 22.893, 45.000], ["M9", 15.393, 35.000], ["M9", 15.393, 40.000], ["M9", 15.393, 45.000], ["M9", 120.393, 35.000], ["M9", 120.393, 40.000], ["M9", 120.393, 45.000], ["M9", 112.893, 35.000], ["M9", 112.893, 40.000], ["M9", 112.893, 45.000], ["M9", 225.393, 35.000], ["M9", 225.393, 40.000], ["M9", 225.393, 45.000], ["M9", 217.893, 35.000], ["M9", 217.893, 40.000], ["M9", 217.893, 45.000], ["M9", 322.893, 35.000], ["M9", 322.893, 40.000], ["M9", 322.893, 45.000], ["M9", 315.393, 35.000], ["M9", 315.393, 40.000], ["M9", 315.393, 45.000], ["M9", 420.393, 35.000], ["M9", 420.393, 40.000], ["M9", 420.393, 45.000], ["M9", 412.893, 35.000], ["M9", 412.893, 40.000], ["M9", 412.893, 45.000], ["M9", 525.393, 35.000], ["M9", 525.393, 40.000], ["M9", 525.393, 45.000], ["M9", 517.893, 35.000], ["M9", 517.893, 40.000], ["M9", 517.893, 45.000], ["M9", 622.893, 35.000], ["M9", 622.893, 40.000], ["M9", 622.893, 45.000], ["M9", 615.393, 35.000], ["M9", 615.393, 40.000], ["M9", 615.393, 45.000], ["M9", 720.393, 35.000], ["M9", 720.393, 40.000], ["M9", 720.393, 45.000], ["M9", 712.893, 35.000], ["M9", 712.893, 40.000], ["M9", 712.893, 45.000]]
sources.VDD_RT = [["M9", 22.893, 85.000], ["M9", 22.893, 90.000], ["M9", 22.893, 95.000], ["M9", 15.393, 85.000], ["M9", 15.393, 90.000], ["M9", 15.393, 95.000], ["M9", 22.893, 185.000], ["M9", 22.893, 190.000], ["M9", 22.893, 195.000], ["M9", 15.393, 185.000], ["M9", 15.393, 190.000], ["M9", 15.393, 195.000], ["M9", 22.893, 285.000], ["M9", 22.893, 290.000], ["M9", 22.893, 295.000], ["M9", 15.393, 285.000], ["M9", 15.393, 290.000], ["M9", 15.393, 295.000], ["M9", 75.393, 135.000], ["M9", 75.393, 140.000], ["M9", 75.393, 145.000], ["M9", 67.893, 135.000], ["M9", 67.893, 140.000], ["M9", 67.893, 145.000], ["M9", 75.393, 235.000], ["M9", 75.393, 240.000], ["M9", 75.393, 245.000], ["M9", 67.893, 235.000], ["M9", 67.893, 240.000], ["M9", 67.893, 245.000], ["M9", 75.393, 335.000], ["M9", 75.393, 340.000], ["M9", 75.393, 345.000], ["M9", 67.893, 335.000], ["M9", 67.893, 340.000], ["M9", 67.893, 345.000], ["M9", 120.393, 85.000], ["M9", 120.393, 90.000], ["M9", 120.393, 95.000], ["M9", 112.893, 85.000], ["M9", 112.893, 90.000], ["M9", 112.893, 95.000], ["M9", 120.393, 185.000], ["M9", 120.393, 190.000], ["M9", 120.393, 195.000], ["M9", 112.893, 185.000], ["M9", 112.893, 190.000], ["M9", 112.893, 195.000], ["M9", 120.393, 285.000], ["M9", 120.393, 290.000], ["M9", 120.393, 295.000], ["M9", 112.893, 285.000], ["M9", 112.893, 290.000], ["M9", 112.893, 295.000], ["M9", 172.893, 135.000], ["M9", 172.893, 140.000], ["M9", 172.893, 145.000], ["M9", 165.393, 135.000], ["M9", 165.393, 140.000], ["M9", 165.393, 145.000], ["M9", 172.893, 235.000], ["M9", 172.893, 240.000], ["M9", 172.893, 245.000], ["M9", 165.393, 235.000], ["M9", 165.393, 240.000], ["M9", 165.393, 245.000], ["M9", 172.893, 335.000], ["M9", 172.893, 340.000], ["M9", 172.893, 345.000], ["M9", 165.393, 335.000], ["M9", 165.393, 340.000], ["M9", 165.393, 345.000], ["M9", 225.393, 85.000], ["M9", 225.393, 90.000], ["M9", 225.393, 95.000], ["M9", 217.893, 85.000], ["M9", 217.893, 90.000], ["M9", 217.893, 95.000], ["M9", 225.393, 185.000], ["M9", 225.393, 190.000], ["M9", 225.393, 195.000], ["M9", 217.893, 185.000], ["M9", 217.893, 190.000], ["M9", 217.893, 195.000], ["M9", 225.393, 285.000], ["M9", 225.393, 290.000], ["M9", 225.393, 295.000], ["M9", 217.893, 285.000], ["M9", 217.893, 290.000], ["M9", 217.893, 295.000], ["M9", 270.393, 135.000], ["M9", 270.393, 140.000], ["M9", 270.393, 145.000], ["M9", 262.893, 135.000], ["M9", 262.893, 140.000], ["M9", 262.893, 145.000], ["M9", 270.393, 235.000], ["M9", 270.393, 240.000], ["M9", 270.393, 245.000], ["M9", 262.893, 235.000], ["M9", 262.893, 240.000], ["M9", 262.893, 245.000], ["M9", 270.393, 335.000], ["M9", 270.393, 340.000], ["M9", 270.393, 345.000], ["M9", 262.893, 335.000], ["M9", 262.893, 340.000], ["M9", 262.893, 345.000], ["M9", 322.893, 85.000], ["M9", 322.893, 90.000], ["M9", 322.893, 95.000], ["M9", 315.393, 85.000], ["M9", 315.393, 90.000], ["M9", 315.393, 95.000], ["M9", 322.893, 185.000], ["M9", 322.893, 190.000], ["M9", 322.893, 195.000], ["M9", 315.393, 185.000], ["M9", 315.393, 190.000], ["M9", 315.393, 195.000], ["M9", 322.893, 285.000], ["M9", 322.893, 290.000], ["M9", 322.893, 295.000], ["M9", 315.393, 285.000], ["M9", 315.393, 290.000], ["M9", 315.393, 295.000], ["M9", 375.393, 135.000], ["M9", 375.393, 140.000], ["M9", 375.393, 145.000], ["M9", 367.893, 135.000], ["M9", 367.893, 140.000], ["M9", 367.893, 145.000], ["M9", 375.393, 235.000], ["M9", 375.393, 240.000], ["M9", 375.393, 245.000], ["M9", 367.893, 235.000], ["M9", 367.893, 240.000], ["M9", 367.893, 245.000], ["M9", 375.393, 335.000], ["M9", 375.393, 340.000], ["M9", 375.393, 345.000], ["M9", 367.893, 335.000], ["M9", 367.893, 340.000], ["M9", 367.893, 345.000], ["M9", 420.393, 85.000], ["M9", 420.393, 90.000], ["M9", 420.393, 95.000], ["M9", 412.893, 85.000], ["M9", 412.893, 90.000], ["M9", 412.893, 95.000], ["M9", 420.393, 185.000], ["M9", 420.393, 190.000], ["M9", 420.393, 195.000], ["M9", 412.893, 185.000], ["M9", 412.893, 190.000], ["M9", 412.893, 195.000], ["M9", 420.393, 285.000], ["M9", 420.393, 290.000], ["M9", 420.393, 295.000], ["M9", 412.893, 285.000], ["M9", 412.893, 290.000], ["M9", 412.893, 295.000], ["M9", 472.893, 135.000], ["M9", 472.893, 140.000], ["M9", 472.893, 145.000], ["M9", 465.393, 135.000], ["M9", 465.393, 140.000], ["M9", 465.393, 145.000], ["M9", 472.893, 235.000], ["M9", 472.893, 240.000], ["M9", 472.893, 245.000], ["M9", 465.393, 235.000], ["M9", 465.393, 240.000], ["M9", 465.393, 245.000], ["M9", 472.893, 335.000], ["M9", 472.893, 340.000], ["M9", 472.893, 345.000], ["M9", 465.393, 335.000], ["M9", 465.393, 340.000], ["M9", 465.393, 345.000], ["M9", 525.393, 85.000], ["M9", 525.393, 90.000], ["M9", 525.393, 95.000], ["M9", 517.893, 85.000], ["M9", 517.893, 90.000], ["M9", 517.893, 95.000], ["M9", 525.393, 185.000], ["M9", 525.393, 190.000], ["M9", 525.393, 195.000], ["M9", 517.893, 185.000], ["M9", 517.893, 190.000], ["M9", 517.893, 195.000], ["M9", 525.393, 285.000], ["M9", 525.393, 290.000], ["M9", 525.393, 295.000], ["M9", 517.893, 285.000], ["M9", 517.893, 290.000], ["M9", 517.893, 295.000], ["M9", 570.393, 135.000], ["M9", 570.393, 140.000], ["M9", 570.393, 145.000], ["M9", 562.893, 135.000], ["M9", 562.893, 140.000], ["M9", 562.893, 145.000], ["M9", 570.393, 235.000], ["M9", 570.393, 240.000], ["M9", 570.393, 245.000], ["M9", 562.893, 235.000], ["M9", 562.893, 240.000], ["M9", 562.893, 245.000], ["M9", 570.393, 335.000], ["M9", 570.393, 340.000], ["M9", 570.393, 345.000], ["M9", 562.893, 335.000], ["M9", 562.893, 340.000], ["M9", 562.893, 345.000], ["M9", 622.893, 85.000], ["M9", 622.893, 90.000], ["M9", 622.893, 95.000], ["M9", 615.393, 85.000], ["M9", 615.393, 90.000], ["M9", 615.393, 95.000], ["M9", 622.893, 185.000], ["M9", 622.893, 190.000], ["M9", 622.893, 195.000], ["M9", 615.393, 185.000], ["M9", 615.393, 190.000], ["M9", 615.393, 195.000], ["M9", 622.893, 285.000], ["M9", 622.893, 290.000], ["M9", 622.893, 295.000], ["M9", 615.393, 285.000], ["M9", 615.393, 290.000], ["M9", 615.393, 295.000], ["M9", 675.393, 135.000], ["M9", 675.393, 140.000], ["M9", 675.393, 145.000], ["M9", 667.893, 135.000], ["M9", 667.893, 140.000], ["M9", 667.893, 145.000], ["M9", 675.393, 235.000], ["M9", 675.393, 240.000], ["M9", 675.393, 245.000], ["M9", 667.893, 235.000], ["M9", 667.893, 240.000], ["M9", 667.893, 245.000], ["M9", 675.393, 335.000], ["M9", 675.393, 340.000], ["M9", 675.393, 345.000], ["M9", 667.893, 335.000], ["M9", 667.893, 340.000], ["M9", 667.893, 345.000], ["M9", 720.393, 85.000], ["M9", 720.393, 90.000], ["M9", 720.393, 95.000], ["M9", 712.893, 85.000], ["M9", 712.893, 90.000], ["M9", 712.893, 95.000], ["M9", 720.393, 185.000], ["M9", 720.393, 190.000], ["M9", 720.393, 195.000], ["M9", 712.893, 185.000], ["M9", 712.893, 190.000], ["M9", 712.893, 195.000], ["M9", 720.393, 285.000], ["M9", 720.393, 290.000], ["M9", 720.393, 295.000], ["M9", 712.893, 285.000], ["M9", 712.893, 290.000], ["M9", 712.893, 295.000], ["M9", 772.893, 135.000], ["M9", 772.893, 140.000], ["M9", 772.893, 145.000], ["M9", 765.393, 135.000], ["M9", 765.393, 140.000], ["M9", 765.393, 145.000], ["M9", 772.893, 235.000], ["M9", 772.893, 240.000], ["M9", 772.893, 245.000], ["M9", 765.393, 235.000], ["M9", 765.393, 240.000], ["M9", 765.393, 245.000], ["M9", 772.893, 335.000], ["M9", 772.893, 340.000], ["M9", 772.893, 345.000], ["M9", 765.393, 335.000], ["M9", 765.393, 340.000], ["M9", 765.393, 345.000]]
sources.VSS = [["M9", 19.143, 135.000], ["M9", 19.143, 140.000], ["M9", 19.143, 145.000], ["M9", 11.643, 135.000], ["M9", 11.643, 140.000], ["M9", 11.643, 145.000], ["M9", 19.143, 235.000], ["M9", 19.143, 240.000], ["M9", 19.143, 245.000], ["M9", 11.643, 235.000], ["M9", 11.643, 240.000], ["M9", 11.643, 245.000], ["M9", 19.143, 335.000], ["M9", 19.143, 340.000], ["M9", 19.143, 345.000], ["M9", 11.643, 335.000], ["M9", 11.643, 340.000], ["M9", 11.643, 345.000], ["M9", 71.643, 35.000], ["M9", 71.643, 40.000], ["M9", 71.643, 45.000], ["M9", 64.143, 35.000], ["M9", 64.143, 40.000], ["M9", 64.143, 45.000], ["M9", 71.643, 85.000], ["M9", 71.643, 90.000], ["M9", 71.643, 95.000], ["M9", 64.143, 85.000], ["M9", 64.143, 90.000], ["M9", 64.143, 95.000], ["M9", 71.643, 185.000], ["M9", 71.643, 190.000], ["M9", 71.643, 195.000], ["M9", 64.143, 185.000], ["M9", 64.143, 190.000], ["M9", 64.143, 195.000], ["M9", 71.643, 285.000], ["M9", 71.643, 290.000], ["M9", 71.643, 295.000], ["M9", 64.143, 285.000], ["M9", 64.143, 290.000], ["M9", 64.143, 295.000], ["M9", 124.143, 135.000], ["M9", 124.143, 140.000], ["M9", 124.143, 145.000], ["M9", 116.643, 135.000], ["M9", 116.643, 140.000], ["M9", 116.643, 145.000], ["M9", 124.143, 235.000], ["M9", 124.143, 240.000], ["M9", 124.143, 245.000], ["M9", 116.643, 235.000], ["M9", 116.643, 240.000], ["M9", 116.643, 245.000], ["M9", 124.143, 335.000], ["M9", 124.143, 340.000], ["M9", 124.143, 345.000], ["M9", 116.643, 335.000], ["M9", 116.643, 340.000], ["M9", 116.643, 345.000], ["M9", 169.143, 35.000], ["M9", 169.143, 40.000], ["M9", 169.143, 45.000], ["M9", 161.643, 35.000], ["M9", 161.643, 40.000], ["M9", 161.643, 45.000], ["M9", 169.143, 85.000], ["M9", 169.143, 90.000], ["M9", 169.143, 95.000], ["M9", 161.643, 85.000], ["M9", 161.643, 90.000], ["M9", 161.643, 95.000], ["M9", 169.143, 185.000], ["M9", 169.143, 190.000], ["M9", 169.143, 195.000], ["M9", 161.643, 185.000], ["M9", 161.643, 190.000], ["M9", 161.643, 195.000], ["M9", 169.143, 285.000], ["M9", 169.143, 290.000], ["M9", 169.143, 295.000], ["M9", 161.643, 285.000], ["M9", 161.643, 290.000], ["M9", 161.643, 295.000], ["M9", 221.643, 135.000], ["M9", 221.643, 140.000], ["M9", 221.643, 145.000], ["M9", 214.143, 135.000], ["M9", 214.143, 140.000], ["M9", 214.143, 145.000], ["M9", 221.643, 235.000], ["M9", 221.643, 240.000], ["M9", 221.643, 245.000], ["M9", 214.143, 235.000], ["M9", 214.143, 240.000], ["M9", 214.143, 245.000], ["M9", 221.643, 335.000], ["M9", 221.643, 340.000], ["M9", 221.643, 345.000], ["M9", 214.143, 335.000], ["M9", 214.143, 340.000], ["M9", 214.143, 345.000], ["M9", 274.143, 35.000], ["M9", 274.143, 40.000], ["M9", 274.143, 45.000], ["M9", 266.643, 35.000], ["M9", 266.643, 40.000], ["M9", 266.643, 45.000], ["M9", 274.143, 85.000], ["M9", 274.143, 90.000], ["M9", 274.143, 95.000], ["M9", 266.643, 85.000], ["M9", 266.643, 90.000], ["M9", 266.643, 95.000], ["M9", 274.143, 185.000], ["M9", 274.143, 190.000], ["M9", 274.143, 195.000], ["M9", 266.643, 185.000], ["M9", 266.643, 190.000], ["M9", 266.643, 195.000], ["M9", 274.143, 285.000], ["M9", 274.143, 290.000], ["M9", 274.143, 295.000], ["M9", 266.643, 285.000], ["M9", 266.643, 290.000], ["M9", 266.643, 295.000], ["M9", 319.143, 135.000], ["M9", 319.143, 140.000], ["M9", 319.143, 145.000], ["M9", 311.643, 135.000], ["M9", 311.643, 140.000], ["M9", 311.643, 145.000], ["M9", 319.143, 235.000], ["M9", 319.143, 240.000], ["M9", 319.143, 245.000], ["M9", 311.643, 235.000], ["M9", 311.643, 240.000], ["M9", 311.643, 245.000], ["M9", 319.143, 335.000], ["M9", 319.143, 340.000], ["M9", 319.143, 345.000], ["M9", 311.643, 335.000], ["M9", 311.643, 340.000], ["M9", 311.643, 345.000], ["M9", 371.643, 35.000], ["M9", 371.643, 40.000], ["M9", 371.643, 45.000], ["M9", 364.143, 35.000], ["M9", 364.143, 40.000], ["M9", 364.143, 45.000], ["M9", 371.643, 85.000], ["M9", 371.643, 90.000], ["M9", 371.643, 95.000], ["M9", 364.143, 85.000], ["M9", 364.143, 90.000], ["M9", 364.143, 95.000], ["M9", 371.643, 185.000], ["M9", 371.643, 190.000], ["M9", 371.643, 195.000], ["M9", 364.143, 185.000], ["M9", 364.143, 190.000], ["M9", 364.143, 195.000], ["M9", 371.643, 285.000], ["M9", 371.643, 290.000], ["M9", 371.643, 295.000], ["M9", 364.143, 285.000], ["M9", 364.143, 290.000], ["M9", 364.143, 295.000], ["M9", 424.143, 135.000], ["M9", 424.143, 140.000], ["M9", 424.143, 145.000], ["M9", 416.643, 135.000], ["M9", 416.643, 140.000], ["M9", 416.643, 145.000], ["M9", 424.143, 235.000], ["M9", 424.143, 240.000], ["M9", 424.143, 245.000], ["M9", 416.643, 235.000], ["M9", 416.643, 240.000], ["M9", 416.643, 245.000], ["M9", 424.143, 335.000], ["M9", 424.143, 340.000], ["M9", 424.143, 345.000], ["M9", 416.643, 335.000], ["M9", 416.643, 340.000], ["M9", 416.643, 345.000], ["M9", 469.143, 35.000], ["M9", 469.143, 40.000], ["M9", 469.143, 45.000], ["M9", 461.643, 35.000], ["M9", 461.643, 40.000], ["M9", 461.643, 45.000], ["M9", 469.143, 85.000], ["M9", 469.143, 90.000], ["M9", 469.143, 95.000], ["M9", 461.643, 85.000], ["M9", 461.643, 90.000], ["M9", 461.643, 95.000], ["M9", 469.143, 185.000], ["M9", 469.143, 190.000], ["M9", 469.143, 195.000], ["M9", 461.643, 185.000], ["M9", 461.643, 190.000], ["M9", 461.643, 195.000], ["M9", 469.143, 285.000], ["M9", 469.143, 290.000], ["M9", 469.143, 295.000], ["M9", 461.643, 285.000], ["M9", 461.643, 290.000], ["M9", 461.643, 295.000], ["M9", 521.643, 135.000], ["M9", 521.643, 140.000], ["M9", 521.643, 145.000], ["M9", 514.143, 135.000], ["M9", 514.143, 140.000], ["M9", 514.143, 145.000], ["M9", 521.643, 235.000], ["M9", 521.643, 240.000], ["M9", 521.643, 245.000], ["M9", 514.143, 235.000], ["M9", 514.143, 240.000], ["M9", 514.143, 245.000], ["M9", 521.643, 335.000], ["M9", 521.643, 340.000], ["M9", 521.643, 345.000], ["M9", 514.143, 335.000], ["M9", 514.143, 340.000], ["M9", 514.143, 345.000], ["M9", 574.143, 35.000], ["M9", 574.143, 40.000], ["M9", 574.143, 45.000], ["M9", 566.643, 35.000], ["M9", 566.643, 40.000], ["M9", 566.643, 45.000], ["M9", 574.143, 85.000], ["M9", 574.143, 90.000], ["M9", 574.143, 95.000], ["M9", 566.643, 85.000], ["M9", 566.643, 90.000], ["M9", 566.643, 95.000], ["M9", 574.143, 185.000], ["M9", 574.143, 190.000], ["M9", 574.143, 195.000], ["M9", 566.643, 185.000], ["M9", 566.643, 190.000], ["M9", 566.643, 195.000], ["M9", 574.143, 285.000], ["M9", 574.143, 290.000], ["M9", 574.143, 295.000], ["M9", 566.643, 285.000], ["M9", 566.643, 290.000], ["M9", 566.643, 295.000], ["M9", 619.143, 135.000], ["M9", 619.143, 140.000], ["M9", 619.143, 145.000], ["M9", 611.643, 135.000], ["M9", 611.643, 140.000], ["M9", 611.643, 145.000], ["M9", 619.143, 235.000], ["M9", 619.143, 240.000], ["M9", 619.143, 245.000], ["M9", 611.643, 235.000], ["M9", 611.643, 240.000], ["M9", 611.643, 245.000], ["M9", 619.143, 335.000], ["M9", 619.143, 340.000], ["M9", 619.143, 345.000], ["M9", 611.643, 335.000], ["M9", 611.643, 340.000], ["M9", 611.643, 345.000], ["M9", 671.643, 35.000], ["M9", 671.643, 40.000], ["M9", 671.643, 45.000], ["M9", 664.143, 35.000], ["M9", 664.143, 40.000], ["M9", 664.143, 45.000], ["M9", 671.643, 85.000], ["M9", 671.643, 90.000], ["M9", 671.643, 95.000], ["M9", 664.143, 85.000], ["M9", 664.143, 90.000], ["M9", 664.143, 95.000], ["M9", 671.643, 185.000], ["M9", 671.643, 190.000], ["M9", 671.643, 195.000], ["M9", 664.143, 185.000], ["M9", 664.143, 190.000], ["M9", 664.143, 195.000], ["M9", 671.643, 285.000], ["M9", 671.643, 290.000], ["M9", 671.643, 295.000], ["M9", 664.143, 285.000], ["M9", 664.143, 290.000], ["M9", 664.143, 295.000], ["M9", 724.143, 135.000], ["M9", 724.143, 140.000], ["M9", 724.143, 145.000], ["M9", 716.643, 135.000], ["M9", 716.643, 140.000], ["M9", 716.643, 145.000], ["M9", 724.143, 235.000], ["M9", 724.143, 240.000], ["M9", 724.143, 245.000], ["M9", 716.643, 235.000], ["M9", 716.643, 240.000], ["M9", 716.643, 245.000], ["M9", 724.143, 335.000], ["M9", 724.143, 340.000], ["M9", 724.143, 345.000], ["M9", 716.643, 335.000], ["M9", 716.643, 340.000], ["M9", 716.643, 345.000], ["M9", 769.143, 35.000], ["M9", 769.143, 40.000], ["M9", 769.143, 45.000], ["M9", 761.643, 35.000], ["M9", 761.643, 40.000], ["M9", 761.643, 45.000], ["M9", 769.143, 85.000], ["M9", 769.143, 90.000], ["M9", 769.143, 95.000], ["M9", 761.643, 85.000], ["M9", 761.643, 90.000], ["M9", 761.643, 95.000], ["M9", 769.143, 185.000], ["M9", 769.143, 190.000], ["M9", 769.143, 195.000], ["M9", 761.643, 185.000], ["M9", 761.643, 190.000], ["M9", 761.643, 195.000], ["M9", 769.143, 285.000], ["M9", 769.143, 290.000], ["M9", 769.143, 295.000], ["M9", 761.643, 285.000], ["M9", 761.643, 290.000], ["M9", 761.643, 295.000]]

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
