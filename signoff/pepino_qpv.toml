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
sources.VDD = [["M9", 13.160, 11.200], ["M9", 7.160, 11.200], ["M9", 13.160, 68.240], ["M9", 7.160, 68.240], ["M9", 13.160, 128.240], ["M9", 7.160, 128.240], ["M9", 13.160, 187.189], ["M9", 7.160, 187.189], ["M9", 43.160, 38.240], ["M9", 37.160, 38.240], ["M9", 31.410, 38.240], ["M9", 43.160, 98.240], ["M9", 37.160, 98.240], ["M9", 31.410, 98.240], ["M9", 43.160, 158.240], ["M9", 37.160, 158.240], ["M9", 31.410, 158.240], ["M9", 73.160, 11.200], ["M9", 67.160, 11.200], ["M9", 61.410, 11.200], ["M9", 73.160, 68.240], ["M9", 67.160, 68.240], ["M9", 61.410, 68.240], ["M9", 73.160, 128.240], ["M9", 67.160, 128.240], ["M9", 61.410, 128.240], ["M9", 73.160, 187.189], ["M9", 67.160, 187.189], ["M9", 61.410, 187.189], ["M9", 103.160, 38.240], ["M9", 97.160, 38.240], ["M9", 91.410, 38.240], ["M9", 103.160, 158.240], ["M9", 97.160, 158.240], ["M9", 91.410, 158.240], ["M9", 133.160, 11.200], ["M9", 127.160, 11.200], ["M9", 121.410, 11.200], ["M9", 133.160, 68.240], ["M9", 127.160, 68.240], ["M9", 121.410, 68.240], ["M9", 133.160, 128.240], ["M9", 127.160, 128.240], ["M9", 121.410, 128.240], ["M9", 133.160, 187.189], ["M9", 127.160, 187.189], ["M9", 121.410, 187.189], ["M9", 163.160, 38.240], ["M9", 157.160, 38.240], ["M9", 151.410, 38.240], ["M9", 163.160, 98.240], ["M9", 157.160, 98.240], ["M9", 151.410, 98.240], ["M9", 163.160, 158.240], ["M9", 157.160, 158.240], ["M9", 151.410, 158.240], ["M9", 193.160, 11.200], ["M9", 187.160, 11.200], ["M9", 181.410, 11.200], ["M9", 193.160, 68.240], ["M9", 187.160, 68.240], ["M9", 181.410, 68.240], ["M9", 193.160, 128.240], ["M9", 187.160, 128.240], ["M9", 181.410, 128.240], ["M9", 193.160, 187.189], ["M9", 187.160, 187.189], ["M9", 181.410, 187.189], ["M9", 223.160, 38.240], ["M9", 217.160, 38.240], ["M9", 211.410, 38.240], ["M9", 223.160, 98.240], ["M9", 217.160, 98.240], ["M9", 211.410, 98.240], ["M9", 223.160, 158.240], ["M9", 217.160, 158.240], ["M9", 211.410, 158.240], ["M9", 253.160, 11.200], ["M9", 247.160, 11.200], ["M9", 241.410, 11.200], ["M9", 253.160, 68.240], ["M9", 247.160, 68.240], ["M9", 241.410, 68.240], ["M9", 253.160, 128.240], ["M9", 247.160, 128.240], ["M9", 241.410, 128.240], ["M9", 253.160, 187.189], ["M9", 247.160, 187.189], ["M9", 241.410, 187.189], ["M9", 283.160, 38.240], ["M9", 277.160, 38.240], ["M9", 271.410, 38.240], ["M9", 283.160, 98.240], ["M9", 277.160, 98.240], ["M9", 271.410, 98.240], ["M9", 283.160, 158.240], ["M9", 277.160, 158.240], ["M9", 271.410, 158.240], ["M9", 313.160, 11.200], ["M9", 307.160, 11.200], ["M9", 301.410, 11.200], ["M9", 313.160, 68.240], ["M9", 307.160, 68.240], ["M9", 301.410, 68.240], ["M9", 313.160, 128.240], ["M9", 307.160, 128.240], ["M9", 301.410, 128.240], ["M9", 313.160, 187.189], ["M9", 307.160, 187.189], ["M9", 301.410, 187.189], ["M9", 343.160, 38.240], ["M9", 337.160, 38.240], ["M9", 331.410, 38.240], ["M9", 343.160, 98.240], ["M9", 337.160, 98.240], ["M9", 331.410, 98.240], ["M9", 343.160, 158.240], ["M9", 337.160, 158.240], ["M9", 331.410, 158.240], ["M9", 373.160, 11.200], ["M9", 367.160, 11.200], ["M9", 361.410, 11.200], ["M9", 373.160, 68.240], ["M9", 367.160, 68.240], ["M9", 361.410, 68.240], ["M9", 373.160, 128.240], ["M9", 367.160, 128.240], ["M9", 361.410, 128.240], ["M9", 373.160, 187.189], ["M9", 367.160, 187.189], ["M9", 361.410, 187.189], ["M9", 403.160, 38.240], ["M9", 397.160, 38.240], ["M9", 391.410, 38.240], ["M9", 403.160, 98.240], ["M9", 397.160, 98.240], ["M9", 391.410, 98.240], ["M9", 403.160, 158.240], ["M9", 397.160, 158.240], ["M9", 391.410, 158.240]]
sources.VSS = [["M9", 15.910, 38.240], ["M9", 10.160, 38.240], ["M9", 4.160, 38.240], ["M9", 15.910, 98.240], ["M9", 10.160, 98.240], ["M9", 4.160, 98.240], ["M9", 15.910, 158.240], ["M9", 10.160, 158.240], ["M9", 4.160, 158.240], ["M9", 45.910, 9.700], ["M9", 40.160, 9.700], ["M9", 34.160, 9.700], ["M9", 45.910, 68.240], ["M9", 40.160, 68.240], ["M9", 34.160, 68.240], ["M9", 45.910, 128.240], ["M9", 40.160, 128.240], ["M9", 34.160, 128.240], ["M9", 45.910, 185.700], ["M9", 40.160, 185.700], ["M9", 34.160, 185.700], ["M9", 75.910, 38.240], ["M9", 70.160, 38.240], ["M9", 64.160, 38.240], ["M9", 75.910, 98.240], ["M9", 70.160, 98.240], ["M9", 64.160, 98.240], ["M9", 75.910, 158.240], ["M9", 70.160, 158.240], ["M9", 64.160, 158.240], ["M9", 105.910, 9.700], ["M9", 100.160, 9.700], ["M9", 94.160, 9.700], ["M9", 105.910, 68.240], ["M9", 100.160, 68.240], ["M9", 94.160, 68.240], ["M9", 105.910, 128.240], ["M9", 100.160, 128.240], ["M9", 94.160, 128.240], ["M9", 105.910, 185.700], ["M9", 100.160, 185.700], ["M9", 94.160, 185.700], ["M9", 135.910, 38.240], ["M9", 130.160, 38.240], ["M9", 124.160, 38.240], ["M9", 135.910, 158.240], ["M9", 130.160, 158.240], ["M9", 124.160, 158.240], ["M9", 165.910, 9.700], ["M9", 160.160, 9.700], ["M9", 154.160, 9.700], ["M9", 165.910, 68.240], ["M9", 160.160, 68.240], ["M9", 154.160, 68.240], ["M9", 165.910, 128.240], ["M9", 160.160, 128.240], ["M9", 154.160, 128.240], ["M9", 165.910, 185.700], ["M9", 160.160, 185.700], ["M9", 154.160, 185.700], ["M9", 195.910, 38.240], ["M9", 190.160, 38.240], ["M9", 184.160, 38.240], ["M9", 195.910, 98.240], ["M9", 190.160, 98.240], ["M9", 184.160, 98.240], ["M9", 195.910, 158.240], ["M9", 190.160, 158.240], ["M9", 184.160, 158.240], ["M9", 225.910, 9.700], ["M9", 220.160, 9.700], ["M9", 214.160, 9.700], ["M9", 225.910, 68.240], ["M9", 220.160, 68.240], ["M9", 214.160, 68.240], ["M9", 225.910, 128.240], ["M9", 220.160, 128.240], ["M9", 214.160, 128.240], ["M9", 225.910, 185.700], ["M9", 220.160, 185.700], ["M9", 214.160, 185.700], ["M9", 255.910, 38.240], ["M9", 250.160, 38.240], ["M9", 244.160, 38.240], ["M9", 255.910, 98.240], ["M9", 250.160, 98.240], ["M9", 244.160, 98.240], ["M9", 255.910, 158.240], ["M9", 250.160, 158.240], ["M9", 244.160, 158.240], ["M9", 285.910, 9.700], ["M9", 280.160, 9.700], ["M9", 274.160, 9.700], ["M9", 285.910, 68.240], ["M9", 280.160, 68.240], ["M9", 274.160, 68.240], ["M9", 285.910, 128.240], ["M9", 280.160, 128.240], ["M9", 274.160, 128.240], ["M9", 285.910, 185.700], ["M9", 280.160, 185.700], ["M9", 274.160, 185.700], ["M9", 315.910, 38.240], ["M9", 310.160, 38.240], ["M9", 304.160, 38.240], ["M9", 315.910, 98.240], ["M9", 310.160, 98.240], ["M9", 304.160, 98.240], ["M9", 315.910, 158.240], ["M9", 310.160, 158.240], ["M9", 304.160, 158.240], ["M9", 345.910, 9.700], ["M9", 340.160, 9.700], ["M9", 334.160, 9.700], ["M9", 345.910, 68.240], ["M9", 340.160, 68.240], ["M9", 334.160, 68.240], ["M9", 345.910, 128.240], ["M9", 340.160, 128.240], ["M9", 334.160, 128.240], ["M9", 345.910, 185.700], ["M9", 340.160, 185.700], ["M9", 334.160, 185.700], ["M9", 375.910, 38.240], ["M9", 370.160, 38.240], ["M9", 364.160, 38.240], ["M9", 375.910, 98.240], ["M9", 370.160, 98.240], ["M9", 364.160, 98.240], ["M9", 375.910, 158.240], ["M9", 370.160, 158.240], ["M9", 364.160, 158.240], ["M9", 405.910, 9.700], ["M9", 400.160, 9.700], ["M9", 394.160, 9.700], ["M9", 405.910, 68.240], ["M9", 400.160, 68.240], ["M9", 394.160, 68.240], ["M9", 405.910, 128.240], ["M9", 400.160, 128.240], ["M9", 394.160, 128.240], ["M9", 405.910, 185.700], ["M9", 400.160, 185.700], ["M9", 394.160, 185.700]]
sources.VDD_SNS = [["M9", 92.660, 98.240], ["M9", 96.660, 98.240], ["M9", 100.660, 98.240], ["M9", 104.660, 98.240]]
sources.VSS_SNS = [["M9", 122.660, 98.240], ["M9", 126.660, 98.240], ["M9", 130.660, 98.240], ["M9", 134.660, 98.240]]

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

# The functional SDC cuts setup from the scan inputs, so this check takes them as asynchronous there
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_budget.scan_in", "u_lane*.scan_in"]
reason = "in mission mode scan_en holds every scan flop of the partitions on its functional input, so nothing is captured from the scan inputs; the tester drives them only in shift mode, which the shift SDC times at 10 ns"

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

# Egress registers clocked after the mean
# They stand at the east end of the top's tree, beyond the delay line from its root, and the first routed top
# at 0.8 ns clocked them up to 42 ps (SS) and 47 ps (FF) after the mean, over the 40 ps window. The clock tree
# stage pulls the latest of them one stage up, which moving more leaves made worse, not better (run record).
# The output budget counts from the mean arrival, so the late clock is charged to the path to pkt_out, which
# the slack check times with it.
[[timing.offset]]
name = ["u_egress.pkt_out_*"]
reason = "the egress registers at the east end of the tree are clocked up to 47 ps after the mean; the slack check times their output paths with that clock"

# Speed grade of release 1.4: the functional clock at 1.25 GHz
[[goal]]
figure = "period_ns"
max = 0.8
