Sensor requirements against the built top
=========================================

The droop and temperature sensor (``droop_temp_sensor``, instance ``u_sensor``) is a
12 x 12 um black box in the top. The analog team's views describe it from its data
sheet: a LEF abstract with the signal pins on M6, the supply pins on M7 and M1 to M5
blocked over the whole cell, Liberty views at SS, TT and FF in which ``CODE`` changes
2 ns after the rising edge of ``CLK`` (the fast view takes 20 ps as the earliest change,
for hold), and a SPICE subcircuit for LVS with the same fourteen pins. This record holds
each sensor requirement against those views on the top as rebuilt at commit e63ef02, and
names the run that gave each figure. The sensor's placement, supply and pins are the same in
release 1.1 (commit 36a4b2f), whose clean rebuild passes the same layout check. Release 1.2
moves the sensor 3 um south with the lower spine, to x 112.38-124.38, y 92.32-104.32, and its
two bumps with the array to (110.66, 98.24) and (140.66, 98.24). The results table and the
alarm's timing give the figures of release 1.2's clean rebuild (top-rec12, ``make
check-top`` and ``make flat-timing`` in the same ``make signoff`` call).

The figures come from three runs on the release 1.0 layout:

* the top's whole sign-off run pepino_qpv_full4 (``signoff/pepino_qpv.toml``), which
  ended ``SIGNOFF PASS pepino_qpv: 30 passed``,
* the project's layout check (``make check-top``), which passed at all three levels,
* flat timing of all three levels from their whole sign-off runs (lane-r6,
  budget-signoff5 and pepino_qpv_full4) by the script behind ``make flat-timing``, with
  the sensor's paths reported in the same session per mode and corner.

Results
-------

================================  ================  =====================  =============
Requirement                       Limit             Result                 Run
================================  ================  =====================  =============
Halo free of cells                3 um              0 cells                layout check
No wire over the sensor           M1 to M5          0 wires                layout check
Centre to the lanes' corner       30 um             0.2 um                 layout check
Own pair, apart from the core     two bumps         0 shapes touching      layout check
Bumps nearest the sensor          one of each       7.7 and 22.3 um        layout check
Drop on ``VDD_SNS`` at 3 mA       2% (14 mV)        0.19% (1.35 mV)        sign-off
Drop on ``VSS_SNS`` at 3 mA       2% (14 mV)        0.66% (4.62 mV)        sign-off
LVS of the top                    clean             0 opens, 0 shorts      sign-off
``CODE`` setup, SS, both modes    valid after 2 ns  +7,662.2 ps            sign-off, flat
``CODE`` hold, FF, both modes     0                 +24.2 ps               sign-off, flat
Alarm path to the north edge      buffers only      one ``BUFx3``          layout check
Alarm delay to ``sensor_alarm``   1 ns              89.1 ps at SS          flat (1.2)
================================  ================  =====================  =============

Placement and keep-out
----------------------

The floorplan centres the sensor on the lanes' common corner and blocks its halo on
every layer. The grid's window over it on M6 to M9 is opened to signals after the grid
is built, so the trunk may cross the sensor on M6 and M7. The layout check reads the
final DEF of the top:

::

   pass  sensor centre (118.4, 101.3) 0.1 um from the lanes' corner (118.4, 101.2)
   pass  0 cells in the sensor's 3 um halo
   pass  0 wires on M1 to M5 over the sensor
   pass  VDD_SNS reaches 1 pins: {u_sensor VDD_SNS}
   pass  VSS_SNS reaches 1 pins: {u_sensor VSS_SNS}
   pass  14 sensor supply shapes, 0 touching the core grid
   pass  91 bump sites, nearest the sensor: VDD_SNS 7.7 um, VSS_SNS 22.3 um, VSS 30.6 um
   pass  sensor_alarm from u_sensor/ALARM through BUFx3_ASAP7_75t_R
   pass  sensor_alarm on the north edge

The sign-off run's routing check also found no short in the sensor's own obstruction.
Global routing found its most crowded spot at (124.3, 102.6), just east of the sensor,
where the trunk passes the lanes' corner. Detailed routing closed there with no
violation.

Supply
------

``VDD_SNS`` and ``VSS_SNS`` come from the ``VDD`` and the ``VSS`` site of the core's bump
array nearest the sensor, at (110.66, 101.28) and (140.66, 101.28). Each comes down on
four M9 straps under its pad and three 2 um M8 straps to the sensor's M7 pin. The
sign-off run counts the sensor at 2.1 mW (3 mA at 0.7 V) and feeds each net at the four
points under its pad. It holds every net of the top to the top's 1.5% share, tighter
than the sensor's own 2%:

::

   drop/VDD_SNS pass 0.096571 % (at most 1.5), 0.676 mV at u_sensor (115.6, 101.088)
   drop/VSS_SNS pass 0.61314 % (at most 1.5), 4.29 mV at u_sensor (121.168, 101.088)

``VSS_SNS`` drops more, since its bump lies 22.3 um away. The pair was last changed in
the power grid runs, and the rebuild gives the same drop:

=======================  ============  ============  ==========================
Run                      VDD_SNS (mV)  VSS_SNS (mV)  Pair
=======================  ============  ============  ==========================
pepino_qpv at 5c6b3ae    4.51          10.1          two 1.6 um M8 straps
pepino_qpv_ir4           4.43          10.8 (fail)   bump array shifted 0.5 um
pepino_qpv_ir5           0.68          4.29          three 2 um M8 straps
pepino_qpv_full4         0.68          4.29          as ir5
=======================  ============  ============  ==========================

LVS
---

The sign-off run's lvs check passed its seven items: every wire, via and pin of the
database is in the GDS, no short, none of 31,580 nets open, and every one of the 1,175
ports labelled on its pin. ASAP7 has no LVS deck, so the command traces the GDS's metal
and vias to each cell's and macro's pins, and takes the sensor, which has no layout, as
a black box with its LEF pins. ``VDD_SNS`` and ``VSS_SNS`` were traced like every other
net. The sensor's SPICE subcircuit is not read by that check. The project's layout check
(``make check-top``) reads it instead: its fourteen pins equal the abstract's, and all
fourteen are wired on ``u_sensor`` in the final DEF. The same check fails on
``tests/cases/sensor_lvs_bad.sp``, whose alarm pin is misnamed (``make check-top-bad``).

Interface timing
----------------

``ring_clk`` runs at 10 ns in both modes, so the code's paths are the same in ``func``
and ``shift``. The code is captured in ``u_sensor_if.sensor_code`` on every edge. The
sensor's clock pin hangs on one ``ring_clk`` leaf and the capture registers on another.
The sensor's three views carry the same data-sheet figures, so the constraints give its
cells a 10% derate in place of 5%, and the 2 ns becomes 2.2 ns late. The worst setup
path at SS, from the flat timing run:

::

   269.1 ^ u_sensor/CLK (droop_temp_sensor)
  2469.1 ^ u_sensor/CODE[3] (droop_temp_sensor)
  2528.2 ^ u_sensor_if.sensor_code[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
 10237.4 ^ u_sensor_if.sensor_code[3]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
  7662.2   slack (MET)

==========  ======  ===============  ===============
Mode        Corner  Setup slack      Hold slack
==========  ======  ===============  ===============
``func``    SS      +7,662.2 ps      +1,813.5 ps
``func``    FF      +9,889.8 ps      +24.2 ps
``shift``   SS      +7,662.2 ps      +1,813.5 ps
``shift``   FF      +9,889.8 ps      +24.2 ps
==========  ======  ===============  ===============

The slacks are those of ``CODE`` into the capture registers. The whole sign-off run,
which times these paths inside the top alike, gives +7,662.2 ps for setup at SS and
+7,694.8 ps at TT, and +24.2 ps for hold at FF (``u_sensor_if.sensor_code[7]``). Setup
at FF only checks the fast view's 20 ps. Hold at FF is the tight figure, set by that
20 ps (18 ps with the derate) against 8 ps of hold uncertainty and the 19.6 ps by which
the capture leaf is later than the sensor's.

Alarm
-----

``ALARM`` reaches ``sensor_alarm`` through one buffer and the pin on M7 at the north edge.
A second branch feeds the first stage of ``u_sensor_if.u_alarm_sync``. The SDC bounds every
path from ``u_sensor/ALARM`` by a maximum delay of 1 ns and takes it out of hold.

The sensor's views give ``ALARM`` no timing arc, as its data sheet gives none, so no path
starts at the pin in the top's own sign-off run: the bound and the hold exception match no
path there, and flat timing warns that the hold exception starts nowhere. The alarm is
therefore timed by the project's flat timing check, which starts a path at the pin from a
virtual clock at 0 ps, holds every path from it to the 1 ns bound, and fails if no path
reaches ``sensor_alarm`` (``make flat-timing``, which also fails on
``tests/cases/flat_timing_alarm_bad.sdc``, an SDC that cuts the alarm). On the clean rebuild
of release 1.2:

========================================  ========  ========  ========  ========
Path (function mode)                      SS 1.1    SS 1.2    FF 1.2    Limit
========================================  ========  ========  ========  ========
``u_sensor/ALARM`` to ``sensor_alarm``    92.0 ps   89.1 ps   54.8 ps   1 ns
``u_sensor/ALARM`` to the synchronizer    112.4 ps  103.1 ps  45.3 ps   1 ns
========================================  ========  ========  ========  ========

Not checked
-----------

* LVS inside the sensor. The sign-off command reads no black box's netlist on ASAP7 and
  extracts no device, and the team's subcircuit holds only its pins, so only the pins are
  compared (by the project's layout check).
* The drop is static. Dynamic drop and the sensor's supply noise from the core grid were
  not analysed.
* The views come from the data sheet and were not characterized. The sensor's timing
  and its 3 mA are taken from them as given, and sign-off marks the paths through it as
  estimates.
* The alarm's path to the chip's power manager lies outside the block.
* The top's own sign-off run does not time the alarm, since no path starts at a pin
  without an arc. Flat timing's own check stands in for it.
