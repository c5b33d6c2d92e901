include = "signoff/pepino_qpv.limits.toml"
name = "pepino_qpv_eco"
design = "eco/design.json"

[files]
synth = "build/eco/synth/pepino_qpv.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# Supplies
# The core is fed at its bumps, and the sensor pair at its own two, on the M9 straps under each 16 um pad. The
# source lines are written by scripts/bump_sources.tcl from the routed top.
[power]
sources.VDD = [["M9", 25.160, 12.720], ["M9", 19.160, 12.720], ["M9", 13.410, 12.720], ["M9", 25.160, 71.280], ["M9", 19.160, 71.280], ["M9", 13.410, 71.280], ["M9", 25.160, 131.280], ["M9", 19.160, 131.280], ["M9", 13.410, 131.280], ["M9", 25.160, 191.280], ["M9", 19.160, 191.280], ["M9", 13.410, 191.280], ["M9", 55.160, 41.280], ["M9", 49.160, 41.280], ["M9", 43.410, 41.280], ["M9", 55.160, 101.280], ["M9", 49.160, 101.280], ["M9", 43.410, 101.280], ["M9", 55.160, 161.280], ["M9", 49.160, 161.280], ["M9", 43.410, 161.280], ["M9", 85.160, 12.720], ["M9", 79.160, 12.720], ["M9", 73.410, 12.720], ["M9", 85.160, 71.280], ["M9", 79.160, 71.280], ["M9", 73.410, 71.280], ["M9", 85.160, 131.280], ["M9", 79.160, 131.280], ["M9", 73.410, 131.280], ["M9", 85.160, 191.280], ["M9", 79.160, 191.280], ["M9", 73.410, 191.280], ["M9", 115.160, 41.280], ["M9", 109.160, 41.280], ["M9", 103.410, 41.280], ["M9", 115.160, 161.280], ["M9", 109.160, 161.280], ["M9", 103.410, 161.280], ["M9", 145.160, 12.720], ["M9", 139.160, 12.720], ["M9", 133.410, 12.720], ["M9", 145.160, 71.280], ["M9", 139.160, 71.280], ["M9", 133.410, 71.280], ["M9", 145.160, 131.280], ["M9", 139.160, 131.280], ["M9", 133.410, 131.280], ["M9", 145.160, 191.280], ["M9", 139.160, 191.280], ["M9", 133.410, 191.280], ["M9", 175.160, 41.280], ["M9", 169.160, 41.280], ["M9", 163.410, 41.280], ["M9", 175.160, 101.280], ["M9", 169.160, 101.280], ["M9", 163.410, 101.280], ["M9", 175.160, 161.280], ["M9", 169.160, 161.280], ["M9", 163.410, 161.280], ["M9", 205.160, 12.720], ["M9", 199.160, 12.720], ["M9", 193.410, 12.720], ["M9", 205.160, 71.280], ["M9", 199.160, 71.280], ["M9", 193.410, 71.280], ["M9", 205.160, 131.280], ["M9", 199.160, 131.280], ["M9", 193.410, 131.280], ["M9", 205.160, 191.280], ["M9", 199.160, 191.280], ["M9", 193.410, 191.280], ["M9", 235.160, 41.280], ["M9", 229.160, 41.280], ["M9", 223.410, 41.280], ["M9", 235.160, 101.280], ["M9", 229.160, 101.280], ["M9", 223.410, 101.280], ["M9", 235.160, 161.280], ["M9", 229.160, 161.280], ["M9", 223.410, 161.280], ["M9", 265.160, 12.720], ["M9", 259.160, 12.720], ["M9", 253.410, 12.720], ["M9", 265.160, 71.280], ["M9", 259.160, 71.280], ["M9", 253.410, 71.280], ["M9", 265.160, 131.280], ["M9", 259.160, 131.280], ["M9", 253.410, 131.280], ["M9", 265.160, 191.280], ["M9", 259.160, 191.280], ["M9", 253.410, 191.280], ["M9", 295.160, 41.280], ["M9", 289.160, 41.280], ["M9", 283.410, 41.280], ["M9", 295.160, 101.280], ["M9", 289.160, 101.280], ["M9", 283.410, 101.280], ["M9", 295.160, 161.280], ["M9", 289.160, 161.280], ["M9", 283.410, 161.280], ["M9", 325.160, 12.720], ["M9", 319.160, 12.720], ["M9", 313.410, 12.720], ["M9", 325.160, 71.280], ["M9", 319.160, 71.280], ["M9", 313.410, 71.280], ["M9", 325.160, 131.280], ["M9", 319.160, 131.280], ["M9", 313.410, 131.280], ["M9", 325.160, 191.280], ["M9", 319.160, 191.280], ["M9", 313.410, 191.280], ["M9", 355.160, 41.280], ["M9", 349.160, 41.280], ["M9", 343.410, 41.280], ["M9", 355.160, 101.280], ["M9", 349.160, 101.280], ["M9", 343.410, 101.280], ["M9", 355.160, 161.280], ["M9", 349.160, 161.280], ["M9", 343.410, 161.280], ["M9", 385.160, 12.720], ["M9", 379.160, 12.720], ["M9", 373.410, 12.720], ["M9", 385.160, 71.280], ["M9", 379.160, 71.280], ["M9", 373.410, 71.280], ["M9", 385.160, 131.280], ["M9", 379.160, 131.280], ["M9", 373.410, 131.280], ["M9", 385.160, 191.280], ["M9", 379.160, 191.280], ["M9", 373.410, 191.280]]
sources.VSS = [["M9", 27.910, 41.280], ["M9", 22.160, 41.280], ["M9", 16.160, 41.280], ["M9", 27.910, 101.280], ["M9", 22.160, 101.280], ["M9", 16.160, 101.280], ["M9", 27.910, 161.280], ["M9", 22.160, 161.280], ["M9", 16.160, 161.280], ["M9", 57.910, 11.280], ["M9", 52.160, 11.280], ["M9", 46.160, 11.280], ["M9", 57.910, 71.280], ["M9", 52.160, 71.280], ["M9", 46.160, 71.280], ["M9", 57.910, 131.280], ["M9", 52.160, 131.280], ["M9", 46.160, 131.280], ["M9", 57.910, 190.220], ["M9", 52.160, 190.220], ["M9", 46.160, 190.220], ["M9", 87.910, 41.280], ["M9", 82.160, 41.280], ["M9", 76.160, 41.280], ["M9", 87.910, 101.280], ["M9", 82.160, 101.280], ["M9", 76.160, 101.280], ["M9", 87.910, 161.280], ["M9", 82.160, 161.280], ["M9", 76.160, 161.280], ["M9", 117.910, 11.280], ["M9", 112.160, 11.280], ["M9", 106.160, 11.280], ["M9", 117.910, 71.280], ["M9", 112.160, 71.280], ["M9", 106.160, 71.280], ["M9", 117.910, 131.280], ["M9", 112.160, 131.280], ["M9", 106.160, 131.280], ["M9", 117.910, 190.220], ["M9", 112.160, 190.220], ["M9", 106.160, 190.220], ["M9", 147.910, 41.280], ["M9", 142.160, 41.280], ["M9", 136.160, 41.280], ["M9", 147.910, 161.280], ["M9", 142.160, 161.280], ["M9", 136.160, 161.280], ["M9", 177.910, 11.280], ["M9", 172.160, 11.280], ["M9", 166.160, 11.280], ["M9", 177.910, 71.280], ["M9", 172.160, 71.280], ["M9", 166.160, 71.280], ["M9", 177.910, 131.280], ["M9", 172.160, 131.280], ["M9", 166.160, 131.280], ["M9", 177.910, 190.220], ["M9", 172.160, 190.220], ["M9", 166.160, 190.220], ["M9", 207.910, 41.280], ["M9", 202.160, 41.280], ["M9", 196.160, 41.280], ["M9", 207.910, 101.280], ["M9", 202.160, 101.280], ["M9", 196.160, 101.280], ["M9", 207.910, 161.280], ["M9", 202.160, 161.280], ["M9", 196.160, 161.280], ["M9", 237.910, 11.280], ["M9", 232.160, 11.280], ["M9", 226.160, 11.280], ["M9", 237.910, 71.280], ["M9", 232.160, 71.280], ["M9", 226.160, 71.280], ["M9", 237.910, 131.280], ["M9", 232.160, 131.280], ["M9", 226.160, 131.280], ["M9", 237.910, 190.220], ["M9", 232.160, 190.220], ["M9", 226.160, 190.220], ["M9", 267.910, 41.280], ["M9", 262.160, 41.280], ["M9", 256.160, 41.280], ["M9", 267.910, 101.280], ["M9", 262.160, 101.280], ["M9", 256.160, 101.280], ["M9", 267.910, 161.280], ["M9", 262.160, 161.280], ["M9", 256.160, 161.280], ["M9", 297.910, 11.280], ["M9", 292.160, 11.280], ["M9", 286.160, 11.280], ["M9", 297.910, 71.280], ["M9", 292.160, 71.280], ["M9", 286.160, 71.280], ["M9", 297.910, 131.280], ["M9", 292.160, 131.280], ["M9", 286.160, 131.280], ["M9", 297.910, 190.220], ["M9", 292.160, 190.220], ["M9", 286.160, 190.220], ["M9", 327.910, 41.280], ["M9", 322.160, 41.280], ["M9", 316.160, 41.280], ["M9", 327.910, 101.280], ["M9", 322.160, 101.280], ["M9", 316.160, 101.280], ["M9", 327.910, 161.280], ["M9", 322.160, 161.280], ["M9", 316.160, 161.280], ["M9", 357.910, 11.280], ["M9", 352.160, 11.280], ["M9", 346.160, 11.280], ["M9", 357.910, 71.280], ["M9", 352.160, 71.280], ["M9", 346.160, 71.280], ["M9", 357.910, 131.280], ["M9", 352.160, 131.280], ["M9", 346.160, 131.280], ["M9", 357.910, 190.220], ["M9", 352.160, 190.220], ["M9", 346.160, 190.220], ["M9", 387.910, 41.280], ["M9", 382.160, 41.280], ["M9", 376.160, 41.280], ["M9", 387.910, 101.280], ["M9", 382.160, 101.280], ["M9", 376.160, 101.280], ["M9", 387.910, 161.280], ["M9", 382.160, 161.280], ["M9", 376.160, 161.280]]
sources.VDD_SNS = [["M9", 104.660, 101.280], ["M9", 108.660, 101.280], ["M9", 112.660, 101.280], ["M9", 116.660, 101.280]]
sources.VSS_SNS = [["M9", 134.660, 101.280], ["M9", 138.660, 101.280], ["M9", 142.660, 101.280], ["M9", 146.660, 101.280]]

# Clock domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_commit_ring.commit_req", "u_commit_ring.reload_ack", "u_core_config.commit_ack", "u_core_read.read_ack", "u_ready_control.ready", "u_ready_control.reload_req", "u_ring_node.read_req", "u_sensor.ALARM"]
reason = "handshake levels of the four-phase commit, the reload after a core reset and the core reads, the core's ready, and the sensor's asynchronous alarm, each through a two-flop qpv_sync in the receiving domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.rst_n"]
reason = "core reset, asserted at any time and released through qpv_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.rst_n"]
reason = "ring reset, asserted at any time and released through qpv_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_commit_ring.alive"]
reason = "the ring domain's out-of-reset flag, cleared by the ring reset alone and read by the core only through u_ready_control.u_alive_sync"

[[crossing]]
scheme = "qualified"
from = ["u_shadow_regs.shadow"]
to = ["u_core_config.core_config"]
reason = "the shadows are held while commit_req is high, since the ring refuses writes during a commit, and the core copies them only on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["spare_spine14_flop0"]
to = ["spare_spine04_flop0"]
reason = "CONTROL's shadow, on the ring module's spare flop, is held while commit_req is high, since the ring refuses writes during a commit, and its core copy on a clk spare flop takes it only under the load of every core copy, the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_select"]
to = ["u_core_read.read_value"]
reason = "the ring holds the select while read_req is high, and the core samples it only on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from = ["u_core_read.read_value"]
to = ["u_ring_node.counter_high", "u_ring_node.read_low"]
reason = "the core holds the value until the request falls, and the ring node takes it only after the synchronized read_ack"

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

# Pin order for the hand-off, written by make pin-order
[[rebuilt]]
committed = "doc/pins/pepino_qpv.csv"
built = "build/handoff/pepino_qpv/pepino_qpv_pins.csv"

[[rebuilt]]
committed = "doc/pins/droop_temp_sensor.csv"
built = "build/handoff/droop_temp_sensor/droop_temp_sensor_pins.csv"

# Metal-only change on the release 1.2 top
# The start is release 1.2's final DEF, rebuilt by the same make call. Only the signal wiring on M1 to M5
# and the vias V1 to V4 may change.
[frozen]
start = "build/pepino_qpv/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]
reason = "release 1.3 is a metal-only ECO of the release 1.2 top: its cells, fill and places, its pins and outline, the upper signal layers and the power layers are those of the base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets of the change: 21 new nets on the outputs of the spare gates, the 2 spare flops' outputs, the 10
# release 1.2 nets that the gates tap, the 4 whose register input moved to a gate, and the tie nets of the 4
# spare modules used
[[goal]]
figure = "nets_rerouted"
max = 41
