include = "signoff/pce_lane.limits.toml"
design = "designs/pce_lane.json"

[files]
synth = "build/pce_lane/1_synth.v"
odb = "build/pce_lane/14_final.odb"
gds = "build/pce_lane/pce_lane_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# the lane is tested where it stands, in the top's testbench
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pce_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pce_lane.sdc"]

# per-partition port budgets, derived in constraints/pce_lane.sdc from the
# top's paths across the channel. Every output holds 16 ps beyond the hold
# uncertainty after the mean clock arrival. The SDC adds the spread of the
# top's clock to outputs and to inputs' hold, which these bounds allow.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.566]
output_ns = [-0.016, 0.566]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the results pass the spine's empty result FIFOs into the prefix sum. The
# entry binds outputs only, so res_credit keeps the budget above.
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [-0.016, 0.753]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the spine side of the scan outputs holds the top scan_out port's own
# 40% of the period
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [-0.016, 0.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [-0.016, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# the spine side of the scan ports holds the top scan port's own 4 ns
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [-0.016, 4.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# committed hand-off views, which CI and the top's early check read
[[rebuilt]]
committed = "views/pce_lane/*.lef"
built = "build/pce_lane/*.lef"

[[rebuilt]]
committed = "views/pce_lane/*.lib"
built = "build/pce_lane/*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
