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
sources.VDD = [["M9", 25.160, 11.080], ["M9", 19.160, 11.080], ["M9", 13.410, 11.080], ["M9", 25.160, 68.000], ["M9", 19.160, 68.000], ["M9", 13.410, 68.000], ["M9", 25.160, 128.000], ["M9", 19.160, 128.000], ["M9", 13.410, 128.000], ["M9", 25.160, 186.934], ["M9", 19.160, 186.934], ["M9", 13.410, 186.934], ["M9", 55.160, 38.000], ["M9", 49.160, 38.000], ["M9", 43.410, 38.000], ["M9", 55.160, 98.000], ["M9", 49.160, 98.000], ["M9", 43.410, 98.000], ["M9", 55.160, 158.000], ["M9", 49.160, 158.000], ["M9", 43.410, 158.000], ["M9", 85.160, 11.080], ["M9", 79.160, 11.080], ["M9", 73.410, 11.080], ["M9", 85.160, 68.000], ["M9", 79.160, 68.000], ["M9", 73.410, 68.000], ["M9", 85.160, 128.000], ["M9", 79.160, 128.000], ["M9", 73.410, 128.000], ["M9", 85.160, 186.934], ["M9", 79.160, 186.934], ["M9", 73.410, 186.934], ["M9", 115.160, 38.000], ["M9", 109.160, 38.000], ["M9", 103.410, 38.000], ["M9", 115.160, 158.000], ["M9", 109.160, 158.000], ["M9", 103.410, 158.000], ["M9", 145.160, 11.080], ["M9", 139.160, 11.080], ["M9", 133.410, 11.080], ["M9", 145.160, 68.000], ["M9", 139.160, 68.000], ["M9", 133.410, 68.000], ["M9", 145.160, 128.000], ["M9", 139.160, 128.000], ["M9", 133.410, 128.000], ["M9", 145.160, 186.934], ["M9", 139.160, 186.934], ["M9", 133.410, 186.934], ["M9", 175.160, 38.000], ["M9", 169.160, 38.000], ["M9", 163.410, 38.000], ["M9", 175.160, 98.000], ["M9", 169.160, 98.000], ["M9", 163.410, 98.000], ["M9", 175.160, 158.000], ["M9", 169.160, 158.000], ["M9", 163.410, 158.000], ["M9", 205.160, 11.080], ["M9", 199.160, 11.080], ["M9", 193.410, 11.080], ["M9", 205.160, 68.000], ["M9", 199.160, 68.000], ["M9", 193.410, 68.000], ["M9", 205.160, 128.000], ["M9", 199.160, 128.000], ["M9", 193.410, 128.000], ["M9", 205.160, 186.934], ["M9", 199.160, 186.934], ["M9", 193.410, 186.934], ["M9", 235.160, 38.000], ["M9", 229.160, 38.000], ["M9", 223.410, 38.000], ["M9", 235.160, 98.000], ["M9", 229.160, 98.000], ["M9", 223.410, 98.000], ["M9", 235.160, 158.000], ["M9", 229.160, 158.000], ["M9", 223.410, 158.000], ["M9", 265.160, 11.080], ["M9", 259.160, 11.080], ["M9", 253.410, 11.080], ["M9", 265.160, 68.000], ["M9", 259.160, 68.000], ["M9", 253.410, 68.000], ["M9", 265.160, 128.000], ["M9", 259.160, 128.000], ["M9", 253.410, 128.000], ["M9", 265.160, 186.934], ["M9", 259.160, 186.934], ["M9", 253.410, 186.934], ["M9", 295.160, 38.000], ["M9", 289.160, 38.000], ["M9", 283.410, 38.000], ["M9", 295.160, 98.000], ["M9", 289.160, 98.000], ["M9", 283.410, 98.000], ["M9", 295.160, 158.000], ["M9", 289.160, 158.000], ["M9", 283.410, 158.000], ["M9", 325.160, 11.080], ["M9", 319.160, 11.080], ["M9", 313.410, 11.080], ["M9", 325.160, 68.000], ["M9", 319.160, 68.000], ["M9", 313.410, 68.000], ["M9", 325.160, 128.000], ["M9", 319.160, 128.000], ["M9", 313.410, 128.000], ["M9", 325.160, 186.934], ["M9", 319.160, 186.934], ["M9", 313.410, 186.934], ["M9", 355.160, 38.000], ["M9", 349.160, 38.000], ["M9", 343.410, 38.000], ["M9", 355.160, 98.000], ["M9", 349.160, 98.000], ["M9", 343.410, 98.000], ["M9", 355.160, 158.000], ["M9", 349.160, 158.000], ["M9", 343.410, 158.000], ["M9", 385.160, 11.080], ["M9", 379.160, 11.080], ["M9", 373.410, 11.080], ["M9", 385.160, 68.000], ["M9", 379.160, 68.000], ["M9", 373.410, 68.000], ["M9", 385.160, 128.000], ["M9", 379.160, 128.000], ["M9", 373.410, 128.000], ["M9", 385.160, 186.934], ["M9", 379.160, 186.934], ["M9", 373.410, 186.934]]
sources.VSS = [["M9", 27.910, 38.000], ["M9", 22.160, 38.000], ["M9", 16.160, 38.000], ["M9", 27.910, 98.000], ["M9", 22.160, 98.000], ["M9", 16.160, 98.000], ["M9", 27.910, 158.000], ["M9", 22.160, 158.000], ["M9", 16.160, 158.000], ["M9", 57.910, 9.580], ["M9", 52.160, 9.580], ["M9", 46.160, 9.580], ["M9", 57.910, 68.000], ["M9", 52.160, 68.000], ["M9", 46.160, 68.000], ["M9", 57.910, 128.000], ["M9", 52.160, 128.000], ["M9", 46.160, 128.000], ["M9", 57.910, 185.580], ["M9", 52.160, 185.580], ["M9", 46.160, 185.580], ["M9", 87.910, 38.000], ["M9", 82.160, 38.000], ["M9", 76.160, 38.000], ["M9", 87.910, 98.000], ["M9", 82.160, 98.000], ["M9", 76.160, 98.000], ["M9", 87.910, 158.000], ["M9", 82.160, 158.000], ["M9", 76.160, 158.000], ["M9", 117.910, 9.580], ["M9", 112.160, 9.580], ["M9", 106.160, 9.580], ["M9", 117.910, 68.000], ["M9", 112.160, 68.000], ["M9", 106.160, 68.000], ["M9", 117.910, 128.000], ["M9", 112.160, 128.000], ["M9", 106.160, 128.000], ["M9", 117.910, 185.580], ["M9", 112.160, 185.580], ["M9", 106.160, 185.580], ["M9", 147.910, 38.000], ["M9", 142.160, 38.000], ["M9", 136.160, 38.000], ["M9", 147.910, 158.000], ["M9", 142.160, 158.000], ["M9", 136.160, 158.000], ["M9", 177.910, 9.580], ["M9", 172.160, 9.580], ["M9", 166.160, 9.580], ["M9", 177.910, 68.000], ["M9", 172.160, 68.000], ["M9", 166.160, 68.000], ["M9", 177.910, 128.000], ["M9", 172.160, 128.000], ["M9", 166.160, 128.000], ["M9", 177.910, 185.580], ["M9", 172.160, 185.580], ["M9", 166.160, 185.580], ["M9", 207.910, 38.000], ["M9", 202.160, 38.000], ["M9", 196.160, 38.000], ["M9", 207.910, 98.000], ["M9", 202.160, 98.000], ["M9", 196.160, 98.000], ["M9", 207.910, 158.000], ["M9", 202.160, 158.000], ["M9", 196.160, 158.000], ["M9", 237.910, 9.580], ["M9", 232.160, 9.580], ["M9", 226.160, 9.580], ["M9", 237.910, 68.000], ["M9", 232.160, 68.000], ["M9", 226.160, 68.000], ["M9", 237.910, 128.000], ["M9", 232.160, 128.000], ["M9", 226.160, 128.000], ["M9", 237.910, 185.580], ["M9", 232.160, 185.580], ["M9", 226.160, 185.580], ["M9", 267.910, 38.000], ["M9", 262.160, 38.000], ["M9", 256.160, 38.000], ["M9", 267.910, 98.000], ["M9", 262.160, 98.000], ["M9", 256.160, 98.000], ["M9", 267.910, 158.000], ["M9", 262.160, 158.000], ["M9", 256.160, 158.000], ["M9", 297.910, 9.580], ["M9", 292.160, 9.580], ["M9", 286.160, 9.580], ["M9", 297.910, 68.000], ["M9", 292.160, 68.000], ["M9", 286.160, 68.000], ["M9", 297.910, 128.000], ["M9", 292.160, 128.000], ["M9", 286.160, 128.000], ["M9", 297.910, 185.580], ["M9", 292.160, 185.580], ["M9", 286.160, 185.580], ["M9", 327.910, 38.000], ["M9", 322.160, 38.000], ["M9", 316.160, 38.000], ["M9", 327.910, 98.000], ["M9", 322.160, 98.000], ["M9", 316.160, 98.000], ["M9", 327.910, 158.000], ["M9", 322.160, 158.000], ["M9", 316.160, 158.000], ["M9", 357.910, 9.580], ["M9", 352.160, 9.580], ["M9", 346.160, 9.580], ["M9", 357.910, 68.000], ["M9", 352.160, 68.000], ["M9", 346.160, 68.000], ["M9", 357.910, 128.000], ["M9", 352.160, 128.000], ["M9", 346.160, 128.000], ["M9", 357.910, 185.580], ["M9", 352.160, 185.580], ["M9", 346.160, 185.580], ["M9", 387.910, 38.000], ["M9", 382.160, 38.000], ["M9", 376.160, 38.000], ["M9", 387.910, 98.000], ["M9", 382.160, 98.000], ["M9", 376.160, 98.000], ["M9", 387.910, 158.000], ["M9", 382.160, 158.000], ["M9", 376.160, 158.000]]
sources.VDD_SNS = [["M9", 104.660, 98.000], ["M9", 108.660, 98.000], ["M9", 112.660, 98.000], ["M9", 116.660, 98.000]]
sources.VSS_SNS = [["M9", 134.660, 98.000], ["M9", 138.660, 98.000], ["M9", 142.660, 98.000], ["M9", 146.660, 98.000]]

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
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.rst_n", "u_read_reset_sync.meta", "u_read_reset_sync.rst_n"]
reason = "ring reset, asserted at any time and released through qpv_reset_sync in the ring domain, and through a second one in the core domain that resets the core side of the read handshake"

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
reason = "the ring holds the select while read_req is high, and the core samples it only when it takes the synchronized request, once while the request is high"

[[crossing]]
scheme = "qualified"
from = ["u_core_read.read_value"]
to = ["u_ring_node.counter_high", "u_ring_node.read_low"]
reason = "the core loads the value once for each request and holds it until the request falls, and the ring node takes it only after the synchronized read_ack. A core reset leaves the value and the acknowledge alone, because only the ring reset, brought into the core domain by u_read_reset_sync, resets that handshake"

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
