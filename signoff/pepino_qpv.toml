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

# Supplies
# The core is fed at its bumps, and the sensor pair at its own two, on the M9 straps under each 16 um pad. The
# source lines are written by scripts/bump_sources.tcl from the routed top.
[power]
sources.VDD = [["M9", 18.160, 12.920], ["M9", 18.160, 71.280], ["M9", 18.160, 131.280], ["M9", 18.160, 187.520], ["M9", 50.560, 41.280], ["M9", 50.560, 101.280], ["M9", 50.560, 161.280], ["M9", 82.960, 12.920], ["M9", 72.160, 12.920], ["M9", 82.960, 71.280], ["M9", 72.160, 71.280], ["M9", 82.960, 131.280], ["M9", 72.160, 131.280], ["M9", 82.960, 187.520], ["M9", 72.160, 187.520], ["M9", 115.360, 41.280], ["M9", 104.560, 41.280], ["M9", 115.360, 161.280], ["M9", 104.560, 161.280], ["M9", 136.960, 12.920], ["M9", 136.960, 71.280], ["M9", 136.960, 131.280], ["M9", 136.960, 187.520], ["M9", 169.360, 41.280], ["M9", 169.360, 101.280], ["M9", 169.360, 161.280], ["M9", 201.760, 12.920], ["M9", 201.760, 71.280], ["M9", 201.760, 131.280], ["M9", 201.760, 187.520], ["M9", 234.160, 41.280], ["M9", 223.360, 41.280], ["M9", 234.160, 101.280], ["M9", 223.360, 101.280], ["M9", 234.160, 161.280], ["M9", 223.360, 161.280], ["M9", 266.520, 12.920], ["M9", 255.760, 12.920], ["M9", 266.520, 71.280], ["M9", 255.760, 71.280], ["M9", 266.520, 131.280], ["M9", 255.760, 131.280], ["M9", 266.520, 187.520], ["M9", 255.760, 187.520], ["M9", 288.160, 41.280], ["M9", 288.160, 101.280], ["M9", 288.160, 161.280], ["M9", 320.560, 12.920], ["M9", 320.560, 71.280], ["M9", 320.560, 131.280], ["M9", 320.560, 187.520], ["M9", 352.960, 41.280], ["M9", 342.160, 41.280], ["M9", 352.960, 101.280], ["M9", 342.160, 101.280], ["M9", 352.960, 161.280], ["M9", 342.160, 161.280], ["M9", 385.360, 12.920], ["M9", 374.560, 12.920], ["M9", 385.360, 71.280], ["M9", 374.560, 71.280], ["M9", 385.360, 131.280], ["M9", 374.560, 131.280], ["M9", 385.360, 187.520], ["M9", 374.560, 187.520]]
sources.VSS = [["M9", 25.760, 41.280], ["M9", 14.960, 41.280], ["M9", 25.760, 101.280], ["M9", 14.960, 101.280], ["M9", 25.760, 161.280], ["M9", 14.960, 161.280], ["M9", 47.360, 11.320], ["M9", 47.360, 71.280], ["M9", 47.360, 131.280], ["M9", 47.360, 191.280], ["M9", 79.760, 41.280], ["M9", 79.760, 101.280], ["M9", 79.760, 161.280], ["M9", 112.160, 11.320], ["M9", 112.160, 71.280], ["M9", 112.160, 131.280], ["M9", 112.160, 191.280], ["M9", 144.560, 41.280], ["M9", 133.760, 41.280], ["M9", 144.560, 161.280], ["M9", 133.760, 161.280], ["M9", 176.720, 11.320], ["M9", 166.160, 11.320], ["M9", 176.720, 71.280], ["M9", 166.160, 71.280], ["M9", 176.720, 131.280], ["M9", 166.160, 131.280], ["M9", 176.720, 191.280], ["M9", 166.160, 191.280], ["M9", 198.560, 41.280], ["M9", 198.560, 101.280], ["M9", 198.560, 161.280], ["M9", 230.960, 11.320], ["M9", 230.960, 71.280], ["M9", 230.960, 131.280], ["M9", 230.960, 191.280], ["M9", 263.360, 41.280], ["M9", 252.560, 41.280], ["M9", 263.360, 101.280], ["M9", 252.560, 101.280], ["M9", 263.360, 161.280], ["M9", 252.560, 161.280], ["M9", 295.760, 11.320], ["M9", 284.960, 11.320], ["M9", 295.760, 71.280], ["M9", 284.960, 71.280], ["M9", 295.760, 131.280], ["M9", 284.960, 131.280], ["M9", 295.760, 191.280], ["M9", 284.960, 191.280], ["M9", 317.360, 41.280], ["M9", 317.360, 101.280], ["M9", 317.360, 161.280], ["M9", 349.760, 11.320], ["M9", 349.760, 71.280], ["M9", 349.760, 131.280], ["M9", 349.760, 191.280], ["M9", 382.160, 41.280], ["M9", 382.160, 101.280], ["M9", 382.160, 161.280]]
sources.VDD_SNS = [["M9", 103.880, 101.280], ["M9", 109.280, 101.280], ["M9", 114.680, 101.280]]
sources.VSS_SNS = [["M9", 133.880, 101.280], ["M9", 139.280, 101.280], ["M9", 144.680, 101.280]]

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
