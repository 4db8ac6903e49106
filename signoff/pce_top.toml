include = ["signoff/pce_top.limits.toml", "signoff/pce_top.bumps.toml"]
design = "designs/pce_top.json"
patience = 4

[vars]
lane_views = "build/pce_lane"

[files]
synth = "build/pce_top/1_synth.v"
odb = "build/pce_top/14_final.odb"
gds = "build/pce_top/pce_top_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# the lane's views as built from its routed database. CI's early check
# reads the committed copies instead (-D lane_views=views/pce_lane), which
# the lane's whole run holds equal to these.
[[macro]]
name = "pce_lane"
lef = "$lane_views/pce_lane.lef"
gds = "build/pce_lane/pce_lane_final.gds"
lib = { slow = "$lane_views/pce_lane_slow.lib", typical = "$lane_views/pce_lane_typical.lib", fast = "$lane_views/pce_lane_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"

# scan_in is an asynchronous input in func by the SDC's false path: every
# scan flop behind it takes D there, since scan_en holds SE low.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "scan_in is captured only in shift; in func the lanes' scan flops take D with SE held low by scan_en, and the lane's constraints stop if scan_in reaches any pin but a scan flop's SI"

# fixed fields of the AXI write address channel, as the interface
# specification states them: one ID, 64-byte beats, INCR bursts of at most
# 16 beats, addresses on 64-byte lines
[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "the specification fixes these bits: awid 0, awsize 6, awburst INCR, awaddr on 64-byte lines, awlen at most 15"
