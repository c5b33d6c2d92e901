include = "signoff/pepino_qpv.limits.toml"
design = "design.json"

[files]
synth = "build/pepino_qpv/synth/pepino_qpv.v"
def = "build/pepino_qpv/final.def"
gds = "build/pepino_qpv/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pepino_qpv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pepino_qpv_shift.sdc"]

# Port budgets
[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "pkt_in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "pkt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first global placement"

# Macros and hardened partitions
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "droop_temp_sensor"
lef = "views/droop_temp_sensor.lef"
lib = { slow = "views/droop_temp_sensor_ss.lib", typical = "views/droop_temp_sensor_tt.lib", fast = "views/droop_temp_sensor_ff.lib" }
model = ["tb/qpv_sensor_pkg.sv", "tb/droop_temp_sensor_model.sv"]

[[macro]]
name = "qpv_lane"
lef = "build/qpv_lane/abstract/qpv_lane.lef"
gds = "build/qpv_lane/final.gds"
lib = { slow = "build/qpv_lane/abstract/qpv_lane_SS.lib", typical = "build/qpv_lane/abstract/qpv_lane_TT.lib", fast = "build/qpv_lane/abstract/qpv_lane_FF.lib" }

[[macro]]
name = "qpv_budget"
lef = "build/qpv_budget/abstract/qpv_budget.lef"
gds = "build/qpv_budget/final.gds"
lib = { slow = "build/qpv_budget/abstract/qpv_budget_SS.lib", typical = "build/qpv_budget/abstract/qpv_budget_TT.lib", fast = "build/qpv_budget/abstract/qpv_budget_FF.lib" }
