include = "signoff/qpv_lane.limits.toml"
design = "designs/qpv_lane.json"

# The timing audit traces each of the lane's 1,201 inputs on its own, about 1.3 s apiece once the
# parasitics are read, because the SipRound and extractor cones keep some 11.9 million arrivals. Both
# passes take about an hour, past the default time-out, so every time-out is doubled.
patience = 2

[files]
synth = "build/qpv_lane/synth/qpv_lane.v"
def = "build/qpv_lane/final.def"
gds = "build/qpv_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/qpv_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/qpv_lane_shift.sdc"]

# Port budgets: every port is registered at the partition's edge and driven or captured by a top register
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
input_ns = [0.038, 0.22]
output_ns = [-0.025, 0.15]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after the first global placement"

# Models of the bench's other macros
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

# Pin order for the hand-off, written by make pin-order
[[rebuilt]]
committed = "doc/pins/qpv_lane.csv"
built = "build/handoff/qpv_lane/qpv_lane_pins.csv"

# Speed grade of release 1.4: the functional clock at 1.25 GHz
[[goal]]
figure = "period_ns"
max = 0.8
