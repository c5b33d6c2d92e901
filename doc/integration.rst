=========================
pepino-qpv integration
=========================

pepino-qpv is a hard block of 356 x 178 um that checks the traffic of one 400G port.
The chip carries eight instances, one per port. Each instance sits between its port's
MAC, which abuts its west edge, and the forwarding block, which lies across a channel
east of it. A packet leaves an instance 34 ``clk`` cycles after it entered, for every
packet. The ports, registers and timing rules are specified in "pepino-qpv interface".


Placing the instances
=====================

The stream runs from west to east, so every instance keeps packet input on its west
edge. You can place an instance in orientation N or FS. FS mirrors it about the x axis
and moves its ring ports and ``sensor_alarm`` to the south edge. Rotated placements are
not characterized.

Each instance contains its own sensor at the lanes' common corner, 102 um from its west
edge and 89 um from its south edge, where the package thermal model puts the block's
hotspot. The sensor's halo keeps cells out of the area 93 to 111 um by 80 to 98 um, and
no wire of M1 to M5 may cross it. The block uses M1 to M7 for signals and M8 and M9
for its power mesh, so chip signals must route around it.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 10 16 58

   * - Clock
     - Edge
     - Function
     - What the chip provides
   * - ``clk``
     - west
     - 1.0 GHz
     - The port's core clock. Instances may share one source or use their own.
   * - ``ring_clk``
     - north
     - 100 MHz
     - The ring clock, common to every node of the ring and asynchronous to ``clk``
   * - both
     -
     - 10 ns
     - In scan shift, with ``scan_en`` and ``test_mode`` at 1

The block builds its own clock trees. Its Liberty view gives the insertion delay at
``clk`` and ``ring_clk``, which you must balance against the MAC and the forwarding block
on ``clk``, and against the neighbouring ring nodes on ``ring_clk``. Every crossing
between the two clocks is inside the block.


Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low,
may be asserted asynchronously for any length, and are released through synchronizers
inside the block, so you need not synchronize them yourself. Each reset works alone:

* After a core reset the block accepts packets again within 600 ``clk`` cycles, with
  ``ring_clk`` running. Packets
  that start earlier leave with valid low. The configuration is reloaded from the ring
  node if it holds no uncommitted write, and the counters start from 0.
* A ring reset returns the ring node's registers to their reset values and leaves the
  traffic, the core configuration and the counters untouched.

To change the configuration of a running port you therefore need no core reset, and to
recover the ring you need no break in traffic.


Ports and timing budgets
========================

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
     - Asynchronous
   * - ``clk``, ``rst_n``
     - west
     -
     -
   * - ``ring_clk``, ``ring_rst_n``
     - north
     -
     -
   * - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - west
     -
     - Timed in shift mode at 10 ns
   * - ``VDD``, ``VSS``
     - bumps
     -
     - Core supply, 0.7 V
   * - ``VDD_SNS``, ``VSS_SNS``
     - bumps
     -
     - Sensor supply, 0.7 V

The packet bus has no backpressure, and the MAC must present at most one start beat per
cycle. Hold ``scan_en`` and ``test_mode`` at 0 in function mode. The LEF view gives
every pin's position and layer.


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
the configuration and write ``COMMIT``. Keep ring resets apart from commits, because a
ring reset during a commit leaves the core's configuration undefined.


Sensor supply and alarm
=======================

Each instance's sensor has its own supply, ``VDD_SNS`` and ``VSS_SNS`` at 0.7 V, drawing
3 mA, which must come from two dedicated bumps separate from the core grid. The block
takes them at the two sites of its 30 um bump array nearest the sensor, at x = 105 um and
y = 75 um (``VSS_SNS``) and y = 105 um (``VDD_SNS``) from the block's origin. The chip
has sixteen such bumps for the eight instances. The drop on each rail is held to 2%
inside the block, counted from the bump.

``sensor_alarm`` is active high and comes straight from the sensor through a buffer,
with no register and no reset. It works in every mode and while either domain is in
reset. Route it to the chip's power manager, and synchronize it there. The block also
shows the alarm, synchronized to ``ring_clk``, in ``STATUS`` bit 1, and the sensor's last
10-bit code in ``SENSOR``.


Core supply
===========

The core takes ``VDD`` and ``VSS`` from a bump array on M9 at a 30 um pitch with 16 um
pads, alternating between the rails, 35 sites of each after the sensor's two. The block's
static IR limit is 2% per rail, counted from its bumps, so the chip must hold the bump
voltage. Each SRAM macro counts 2 mW in the block's IR analysis.


Scan
====

Each instance has 36 scan chains of at most 1,000 flops, which shift at 100 MHz. None of
them mixes clocks. The pin order of the chains is handed off with the views.


Hand-off views
==============

The Makefile builds every hand-off view from a clean checkout. For each level
(``pepino_qpv``, ``qpv_lane`` and ``qpv_budget``) you get:

=============  ====================================================
View           Content
=============  ====================================================
GDS            Layout, with the partitions and the sensor abstract
LEF            Abstract with pins, obstructions and power pins
Liberty        Timing at SS, TT and FF for each mode
Netlist        Verilog netlist after routing
SPEF           Extracted parasitics
SDC            Constraints for ``func`` and ``shift``
=============  ====================================================

The sensor's views (LEF, Liberty at SS, TT and FF, and a SPICE subcircuit for LVS as a
black box) and the pin orders of each level are handed off with them. Chip integration
uses the ``pepino_qpv`` views. The partitions' views are for flat timing and checks
across the hierarchy.
