=========================
pepino-qpv integration
=========================

pepino-qpv is a hard block that checks the traffic of one 400G port. The chip carries
eight instances, one per port. Each instance sits between its port's MAC, which abuts its
west edge, and the forwarding block, which lies across a channel east of it. A packet
leaves an instance 34 ``clk`` cycles after it entered, for every packet. The ports,
registers and timing rules are specified in "pepino-qpv interface". The die size, the
supply drops, the power and the worst slacks of the layout are given in the README's
table of targets against results, which names the run that gave each. The pin order
tables handed off with each level's views give the place of every pin and bump pad.


Placing the instances
=====================

The stream runs from west to east, so every instance keeps packet input on its west
edge. You can place an instance in orientation N or FS. FS mirrors it about the x axis
and moves its ring ports and ``sensor_alarm`` to the south edge. Rotated placements are
not characterized.

Place the instances on a pitch of 210 um from south to north and 420 um from west to east,
or another multiple of 30 um that is at least the die. The bump array of an instance is
centred on its die with every pad wholly inside it, so on such a pitch the chip's 30 um
bump grid runs on across instances with 14 um between pads, and the space between the
dies remains for the chip's own wiring. Abutted instances would put two rows of pads
less than 1 um apart.

The pins of an instance in orientation N are these.

=====================================  =====  ========  =====
Pins                                   Edge   Layers    Count
=====================================  =====  ========  =====
``pkt_in_*``, ``clk``, ``rst_n``,      west   M4, M6    605
``scan_en``, ``test_mode``,
``scan_in``, ``scan_out``
``pkt_out_*``                          east   M4, M6    529
``ring_*``, ``sensor_alarm``           north  M5, M7    37
``VDD``, ``VSS``, ``VDD_SNS``,         area   M9        4
``VSS_SNS``
=====================================  =====  ========  =====

The supply pins are the pieces of M9 strap under the 91 bump pads (see `Core supply`_).
The pin order tables give every pin's edge, layer, offset along the edge and width. On
the west and east edges the M4 pins sit 0.144 um apart and the M6 pins 0.128 um apart,
interleaved, and on the north edge M5 and M7 are interleaved alike. ``pkt_out_*`` starts at the south-east corner, next to the
egress registers, and the north pins leave through the channel between the two northern
lanes.

Each instance contains its own sensor, centred on the lanes' common corner, where the
package thermal model puts the block's hotspot. The sensor's halo keeps cells out of a
3 um ring around it, and no wire of M1 to M5 may cross the sensor. The block uses M1 to
M7 for signals and M8 and M9 for its power mesh, so chip signals must route around it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - Clock
     - Edge
     - Function
     - What the chip provides
   * - ``clk``
     - west
     - 1.25 GHz
     - The port's core clock, the MAC's and the forwarding block's. Instances may share
       one source or use their own. Releases 1.0 to 1.3 ran at 1.0 GHz.
   * - ``ring_clk``
     - north
     - 100 MHz
     - The ring clock, common to every node of the ring and asynchronous to ``clk``
   * - both
     -
     - 10 ns
     - In scan shift, with ``scan_en`` and ``test_mode`` at 1

Everything that the block counts in ``clk`` cycles takes 0.8 ns a cycle from release 1.4 on.
The port-to-port latency is 34 cycles, 27.2 ns, and the downstream timestamp unit must be
set to 34 cycles. Of the registers, only ``TICK_CYCLES`` counts ``clk`` cycles: rates,
caps, token lifetimes and ages count ticks. To keep them in real time, write
``TICK_CYCLES`` as 1.25 times its value at 1.0 GHz, 1250 for the 1 us tick of the reset
value 1000, which gives 0.8 us ticks until you change it. The ring's timing counts
``ring_clk`` cycles and does not change.

The block builds its own clock trees, and every crossing between the two clocks is
inside the block. You must balance the insertion delay below against the MAC and the
forwarding block on ``clk``, and against the neighbouring ring nodes on ``ring_clk``.

The top's whole sign-off run gives these insertion delays, from the clock port to the mean
arrival at the top's own registers. The clock level check on the flat timing of all three
levels gives the spread over every register on ``clk``, partitions included, as late arrivals
with the 5% derate. Both come from the whole run of commit b16cc02 that the README names
(run top-rec19).

============  ======  ==========================  =====================================
Clock         Corner  Mean insertion (whole run)  All registers, both levels (flat)
============  ======  ==========================  =====================================
``clk``       SS      448.0 ps                    433.0 to 547.5 ps
``clk``       TT      317.7 ps                    not run
``clk``       FF      244.3 ps                    237.2 to 308.5 ps
``ring_clk``  SS      263.0 ps
``ring_clk``  TT      186.7 ps
``ring_clk``  FF      143.1 ps
============  ======  ==========================  =====================================

Each partition's mean lies within 40 ps of the top's (the clock level check): the lanes'
registers from 10.9 ps before to 3.5 ps after the top's and the budget partition's 5.3 ps
before the top's at SS.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low,
may be asserted asynchronously for any length, and are released through synchronizers
inside the block, so you need not synchronize them yourself. Each reset works alone:

* After a core reset the block accepts packets again within 600 ``clk`` cycles, with
  ``ring_clk`` running. Packets that start earlier leave with valid low. The
  configuration is reloaded from the ring node if it holds no uncommitted write, and the
  counters start from 0.
* A ring reset returns the ring node's registers to their reset values and leaves the
  traffic, the core configuration and the counters untouched.

To change the configuration of a running port you therefore need no core reset, and to
recover the ring you need no break in traffic. Keep ring resets apart from commits,
because a ring reset during a commit leaves each field of the core's configuration
unchanged, committed or at its default.


Ports and timing budgets
========================

Every budget below is met at SS, TT and FF in both modes by the top's whole sign-off
run and by the flat timing of all three levels, whose worst slacks the README gives. The
packet bus has no backpressure, and the MAC must present at most one start beat per
cycle. Hold ``scan_en`` and ``test_mode`` at 0 in function mode.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``pkt_in_*`` (529 bits)
     - west
     - ``clk``
     - Input delay 400 ps, driven as by a ``BUFx4_ASAP7_75t_R``
   * - ``pkt_out_*`` (529 bits)
     - east
     - ``clk``
     - Output delay 450 ps, 10 fF load
   * - ``ring_in_valid``, ``ring_in_data``
     - north
     - ``ring_clk``
     - Input delay 5 ns, driven as by a ``BUFx2_ASAP7_75t_R``
   * - ``ring_out_valid``, ``ring_out_data``
     - north
     - ``ring_clk``
     - Output delay 5 ns, 10 fF load
   * - ``sensor_alarm``
     - north
     - none
     - Asynchronous, at most 1 ns from the sensor to the pin
   * - ``clk``, ``rst_n``
     - west
     -
     - ``rst_n`` at most 1 ns to its synchronizer, no hold check
   * - ``ring_clk``, ``ring_rst_n``
     - north
     -
     - ``ring_rst_n`` as ``rst_n``
   * - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - west
     - both
     - In shift mode, 3 ns each way at 10 ns. ``scan_in[35]`` and ``scan_out[35]``
       belong to ``ring_clk``, the others to ``clk``.

Minimum input and output delays are 0 on every port.


Configuration ring
==================

Chain the eight instances on one ring: connect ``ring_out_*`` of each instance to
``ring_in_*`` of the next, and close the ring through your ring controller. Each node
passes every word on 8 ``ring_clk`` cycles after it entered. A frame is a header word
and a data word in consecutive cycles, and the header's hop field counts the nodes that
the frame must pass before its target. A frame for the first node after the controller
therefore carries hop 0, and one for the eighth node hop 7.

A frame comes back to the controller after 8 cycles per node and whatever register
stages you add between nodes. It carries the done bit of the node that served it, an
error bit, and for a read the register value. A frame that returns with done clear has
passed every node without being served.

Between two nodes, the first node's clock-to-output, the wire and the clock skew
between the two must fit in the 5 ns that the second node's input budget leaves. If
your floorplan places the instances too far apart for that, add a register stage on
``ring_clk`` between them. The ring tolerates any fixed delay between nodes, as long as
the two words of a frame stay in consecutive cycles.

After the ring is up, read ``ID`` (0x5156) from each node to check the chain, then write
the configuration and write ``COMMIT``.


Sensor supply and alarm
=======================

Each instance's sensor has its own supply, ``VDD_SNS`` and ``VSS_SNS`` at 0.7 V, drawing
3 mA, which must come from two dedicated bumps separate from the core grid. The block
takes them at the two sites of its bump array nearest the sensor, one for each rail.
The chip has sixteen such bumps for the eight instances. The drop on each rail is held
to 2% inside the block, counted from the bump. The top's whole sign-off run counts the
sensor at 2.1 mW (3 mA), and the README gives the worst static drop at the sensor's pins.

``sensor_alarm`` is active high and comes straight from the sensor through one buffer,
with no register and no reset. It works in every mode and while either domain is in
reset. Route it to the chip's power manager, and synchronize it there. The block also
shows the alarm, synchronized to ``ring_clk``, in ``STATUS`` bit 1, and the sensor's last
10-bit code in ``SENSOR``.


Core supply
===========

The core takes ``VDD`` and ``VSS`` from a bump array on M9 of 13 columns and 7 rows at a
30 um pitch with 16 um pads, column *i* from the west and row *j* from the south. The
rails alternate as on a checkerboard, ``VDD`` where *i* + *j* is even. After the sensor's
two sites, 45 sites feed ``VDD`` and 44 feed ``VSS``. The block's static IR limit is 2%
per rail, counted from its bumps, so the chip must hold the bump voltage.

The README gives the power of each level at the testbench's workload (the sustained
traffic run, typical corner) and the worst static drop of each level, from their whole
sign-off runs. The top's own share of the limit is 1.5% and each partition's 0.5%, and a
partition's drop adds to the top's where the partition sits.

Each SRAM macro counts its Liberty power plus the specification's 2 mW, which is
harsher than 2 mW alone. The fakeregfile Liberty views are typical-only models, so the
macros' figures, and the total and the drop that include them, are estimates.


Spare cells
===========

Every level carries modules of spare cells for a fix in metal alone: 28 in each lane, 28 in
the budget partition and 25 in the top, 2,310 cells in an instance. Each module holds two
scan flops on its region's clock, already in the scan chains, and NAND2, NOR2, inverters, a
buffer, an AO22 for a multiplexer, XOR2, AOI21 and OAI21 with their inputs tied low. The
spare cell list of each level gives every cell's place. A fix changes wires and vias from
M1 up to M6 in a partition and to M7 in the top, as the plan describes.


Scan
====

Each instance has 36 scan chains, which shift at 100 MHz. The longest holds 925 flops,
spare flops included, and none mixes clocks. Chain 35 is the ring clock's and the others are the core clock's.
The pin order of the chains is in the top's pin order table.


Partition port budgets
======================

Each partition is signed off alone against the port budgets below, and the top meets them.
Every partition port is registered at the partition's edge, and its other end is a top
register. Delays count from the partition's mean clock arrival (the sign-off helper's
``at_mean_arrival``), and the scan ports' budgets apply in shift mode.

==========================  ==========  ==========  ==========  ==========
Partition ports             Input max   Input min   Output max  Output min
==========================  ==========  ==========  ==========  ==========
Functional ports            220 ps      38 ps       150 ps      -25 ps
``scan_*``, shift mode      3.5 ns      0 ps        3.5 ns      0 ps
==========================  ==========  ==========  ==========  ==========

The maximum input delay is one top clock-to-output at SS (110 ps), up to 120 um of buffered
top wire (90 ps) and the skew between the levels (20 ps). The maximum output delay leaves the
top its wire (90 ps), the setup time of its capture register (35 ps) and the skew (20 ps).
These are absolute times, so they are the same at 0.8 ns as they were at 1.0 ns. At 0.8 ns
an input leaves the partition 550 ps after the uncertainty (750 ps at 1.0 ns), and an output
must leave its register within 620 ps.

The minimum input delay sets how much hold delay a partition must add behind its inputs, so
it is taken from what the top really gives at FF:

==============================================================  ======
Part of the earliest input at FF                                Delay
==============================================================  ======
Clock to QN of the top's ``SDFHx1`` with its wire load, early    36 ps
Inverter behind QN that restores the polarity                   12 ps
Top register clocked before the partition's mean arrival        -7 ps
What the top gives                                              41 ps
Kept in hand                                                    -3 ps
Budget                                                          38 ps
==============================================================  ======

Every top register that feeds a partition is a scan flop with only a QN output, so an
inverter or other gate always stands between it and the partition's pin. The top's clock tree
puts these registers within 7 ps before the partition's mean arrival at FF (the clock-level
check and flat timing). The top's own run times the partitions' timing views, whose hold
checks at the input pins follow from this budget, so the top's hold repair pads any path that
gives less. Release 1.0 set the budget at 15 ps, the clock to QN less the skew with no wire and
no gate, and each lane then padded almost every input with a hold cell (1,013 cells a lane).

Flat timing of all three levels at FF proves the budget. It reports the worst hold path
across each partition's edge in both modes (``make flat-timing``), and the worst of them across
a partition's inputs meets hold by 28.3 ps at FF in both modes (``scan_in[0]`` to a scan
input of ``u_lane0``) in the whole run that the README names. In the rebuild of be3521f it
was 21.4 ps, on a path from the core configuration to a lane's ``nonce_len``.

Hand-off views
==============

The Makefile builds every hand-off view from a clean checkout. For each level
(``pepino_qpv``, ``qpv_lane`` and ``qpv_budget``) you get:

=================  ====================================================
View               Content
=================  ====================================================
GDS                Layout, with the partitions and the sensor abstract
LEF                Abstract with pins, obstructions and power pins
Liberty            Timing at SS, TT and FF
Netlist            Verilog netlist after synthesis and after routing
SPEF               Extracted parasitics at SS, TT and FF
SDC                Constraints for ``func`` and ``shift``, with the budgets
Pin order table    Every pin's edge, layer, offset and width
Spare cell list    Every spare cell's instance, master, place and
                   orientation
=================  ====================================================

The sensor's views (LEF, Liberty at SS, TT and FF, a SPICE subcircuit for LVS as a
black box, and its pin order table) are handed off with them. Chip integration uses the
``pepino_qpv`` views. The partitions' views are for flat timing and checks across the
hierarchy.
