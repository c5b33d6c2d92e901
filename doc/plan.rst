================
pepino-qpv plan
================

pepino-qpv validates the QUIC and UDP-reflection traffic of one 400G port of a
scrubbing line card. The packet bus enters on the west edge and leaves on the east edge,
512 bits at one beat per cycle, and every beat leaves 34 cycles after it entered. Four
lanes parse each packet's headers and recompute its SipHash-2-4 tag, a budget partition
charges the packet's bytes to a per-source budget in a cuckoo table, and the top drops a
packet by holding its valid low at egress. A 16-bit register ring on its own clock
carries the configuration and the counters. The chip carries eight instances, one per
port.

The block is built in ASAP7 at 1.0 GHz and hardened in two levels. The exact behaviour
at the ports and registers is given in "pepino-qpv interface". Every size, count and
area below is an estimate, and you must reset them from the first synthesis.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 12 14

   * - Level
     - Instances
     - Units
     - Cells
     - Macros
   * - ``pepino_qpv``
     - 1
     - Ingress, dispatch, trunk, delay line, egress, result merge, budget request,
       verdict, ring node, shadow and core configuration registers, counters, time
       base, sensor interface, reset synchronizers
     - 12,000
     - 9 ``fakeregfile_64x64``, 1 ``droop_temp_sensor``
   * - ``qpv_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - Header window, field extractor, message builder, SipHash round units, tag
       compare, token age, result register
     - 24,000 each
     - none
   * - ``qpv_budget``
     - 1 (``u_budget``)
     - Address hash, lookup, row patch, stash, refill, charge, insert, kick-out,
       refresh sweep, table clear
     - 18,000
     - 16 ``fakeregfile_128x64``

The block holds 54,000 unique and about 126,000 placed cells, and 25 SRAM macros.
SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``qpv_sram_64x64``, ``qpv_sram_128x64``, ``qpv_clock_gate``, ``qpv_sync`` and
``qpv_reset_sync``. The kit's fakeregfile simulation models do not match the LEF pins,
so the project writes its own models from the LEF pin list. These models return unknown
data for a read of a row that is written on the same edge.

The lane's parameter ``SIPHASH_UNITS`` (*N*) is planned at 3 and may be 4. Round unit *k*
takes the lane's packets in turn and is busy for 12 cycles with each, so a lane checks
one packet every 12 / *N* cycles. The round-robin dispatch gives a lane at most one
packet every 4 cycles, which three units cover without a wait. A fourth unit would be
added only for timing.


Clocks, resets and modes
========================

============  ===========  =============  ==============  ============================
Clock         Port, edge   Period, func   Period, shift   Domain
============  ===========  =============  ==============  ============================
``clk``       west         1.0 ns         10 ns           everything but the ring node
``ring_clk``  north        10 ns          10 ns           ring node, shadows, sensor
============  ===========  =============  ==============  ============================

The two clocks are asynchronous. Every crossing goes through a ``qpv_sync`` (two flops)
or is qualified by a signal that did, and is bounded by a maximum delay of at most
1.0 ns. The commit uses a four-phase handshake, core reads a request and acknowledge
handshake with a holding register, and the sensor code is sampled in the ring domain.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1
and both clocks run at 10 ns. Every clock gate takes ``test_mode`` on its test enable.
Timing is signed off at SS (0.63 V, 100 C) for setup and at FF for hold, with 30 ps of
setup and 8 ps of hold uncertainty and 5% OCV.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is asserted
asynchronously and released through a ``qpv_reset_sync`` in the top. All other flops
have a synchronous, active-high reset, because no ASAP7 scan flop has an asynchronous
one. Each partition gets its ``rst`` from the core synchronizer, registered once more
near the partition. What each reset alone does is given in "pepino-qpv interface",
section Resets.


Pipeline and latency
====================

Every packet takes the same path with the same timing, whatever its class, so the
latency is the same for all. The stream itself waits in the delay line while its
verdict is computed.

==========  ==========================================================  ======
Cycles      Stages                                                      Level
==========  ==========================================================  ======
0-2         Ingress port register, dispatch, trunk register             top
3-21        Input register (beats 0 to 2), field extraction, 12
            SipRounds, finalization, result register                    lane
22-23       Result capture, merge and budget request                    top
24-29       Request register and hash, table read, compare and patch,
            refill, charge, reply register                              budget
30-34       Verdict, alignment, delay-line read, egress port register   top
==========  ==========================================================  ======

The requirement is one latency for every packet of at most 38 cycles, because the
downstream timestamp unit assumes it. The budget of register-to-register steps is:

===============================  =========  ======
Step                             Registers  Cycles
===============================  =========  ======
Ingress to trunk                 0 to 2     2
Trunk to lane input              2 to 3     1
Lane                             3 to 21    18
Lane result to top capture       21 to 22   1
Merge and request                22 to 23   1
Request to budget input          23 to 24   1
Budget                           24 to 29   5
Reply to verdict                 29 to 30   1
Verdict to egress                30 to 34   4
Total                                       34
Limit                                       38
Spare                                       4
===============================  =========  ======

The 4 spare cycles are kept for layout. If a crossing cannot close in one cycle (the
trunk to the far lanes, or the request and reply through the opening east of the
spine), a register stage is added on that path, and the delay line grows by the same
count, so the latency stays one number. Any change of a level's own latency must be made
in this plan and in "pepino-qpv interface" first.

The delay line holds 529 bits (``valid``, ``sop``, ``eop``, ``empty``, ``meta`` and
``data``) in nine 64 x 64 macros, 576 bits wide. The write address is a counter and the
read address trails it by a fixed offset, so 64 rows cover the delay with room to
spare.

The one-cycle charge loop at cycle 28 is the budget partition's tight spot. The refill
increment from the predecessor's timestamp is computed at cycle 27, so the loop holds
one add of the forwarded budget and the increment less the length, one clamp to the cap
less the length and the compare with zero.


Budget table
============

Sixteen ``fakeregfile_128x64`` macros (one read and one write port, 128 rows of 64 bits)
hold the table. Way A uses macros 0 to 7 and way B macros 8 to 15. Each way has two
banks of four macros, and a bucket is one row of a bank, with one slot in each macro.
So a way has 256 buckets: bit 7 of a bucket index selects the bank and bits 6:0 the row.
The table holds 2 x 256 x 4 = 2,048 slots.

======  ============  =================================
Bits    Field         Use
======  ============  =================================
63      occupied
62      validated     Set by a passed Initial token
61:60   idle count    Advanced by aging passes
59:48   timestamp     Ticks modulo 4096
47:24   budget        Bytes
23:0    fingerprint   From the address hash, never 0
======  ============  =================================

A lookup reads bank *a*\ [7] row *a*\ [6:0] of way A and bank *b*\ [7] row *b*\ [6:0] of
way B, eight macros. The other bank of each way is free in that cycle for the
background engine. A lookup whose two buckets equal those of the lookup one cycle ahead
reads no macro and takes that lookup's patched row, so a flood from one source leaves
the read ports to the background engine.

Every request must see the table as left by all requests ahead of it. At cycle 26 the
row image and the stash are patched with the slot writes and stash changes decided at
cycles 27 and 28 and in the two write stages W1 and W2 that follow cycle 28. W2 covers
the macro's read-during-write window. Allocation skips the slots that these requests
claimed, and budgets, timestamps and flags are forwarded. The charge at cycle 28
forwards only from the request one cycle ahead.

The stash holds eight entries in flops, each with the word's fields, a home bucket (way
bit and 8-bit index) and a 5-bit move count. The background engine runs kick-out moves
of stash entries and the refresh sweep, only on banks that no request reads in that
cycle. The sweep visits one bucket per step and the stash once per pass. At one step
per tick a pass of 512 bucket steps and one stash step takes about 513 ticks, well
inside the 2,048 ticks that a 12-bit timestamp allows.

The hash is keyed by a 32-bit seed that is latched only at the table clear, because a
new seed would strand every stored entry. The clear writes one row of all sixteen macros
a cycle, 128 cycles in all. An assertion in the RTL checks that an address is stored at
most once.


Floorplan
=========

The die is a rectangle of 356 x 178 um, 2:1 with the long side west to east. The
partitions sit around a central spine that carries the stream from the west pins to
the lanes and on to the egress region.

::

   y=178 +------------+--+------------+--+---------------------+
         |  u_lane0   |ch|  u_lane1   |ch|      u_budget       |
         |  96 x 62   |  |  96 x 62   |  |      140 x 90       |
   y=116 +------------+  +------------+  |                     |
    west |  spine: ingress, dispatch,  S  +---------------------+ y=88
    pins |  trunk, keys, merge, ring      egress region: delay  | east
   y=62  +------------+  +------------+  line, egress, counters|  pins
         |  u_lane2   |ch|  u_lane3   |ch                      |
         |  96 x 62   |  |  96 x 62   |                        |
   y=0   +------------+--+------------+--+---------------------+
         x=0          96 108         204 216                  356

Areas
-----

The areas take an average cell of 0.144 um\ :sup:`2`. Utilization is standard-cell area
over the core less its macros and their keep-outs.

==============  ======  =========  ===========  ===========  ======  ========  ===========
Level           Cells   Cell area  Utilization  Macros with  Needed  Outline   Utilization
                                                keep-outs                      at outline
==============  ======  =========  ===========  ===========  ======  ========  ===========
``qpv_lane``    24,000  3,456      58%          0            5,959   96 x 62   58.1%
``qpv_budget``  18,000  2,592      52%          7,673        12,658  140 x 90  52.6%
==============  ======  =========  ===========  ===========  ======  ========  ===========

Areas are in um\ :sup:`2` and outlines in um.

The budget partition's macros take 16 x 8.36 x 33.6 = 4,494 um\ :sup:`2`. They stand in
mirrored pairs whose pin edges face each other across a 9 um escape channel. Each pin
edge has 212 pins on M4 at a 0.144 um pitch, which turn onto M3 (0.036 um pitch) and M5
(0.048 um pitch). Those give 48.6 vertical tracks per um, so the pins need 4.4 um and
each pin edge gets 4.5 um. The other sides of a pair keep 1 um free, and the side at the
partition edge none. A pair then blocks (1 + 8.36 + 9 + 8.36 + 1) x (33.6 + 1) =
27.72 x 34.6 = 959 um\ :sup:`2`, and the eight pairs block 7,673 um\ :sup:`2`. With the
cells at 52% the partition needs 4,985 + 7,673 = 12,658 um\ :sup:`2`, and 140 x 90 =
12,600 um\ :sup:`2` gives 52.6%. The rows run east to west for 4 x 27.72 = 111 um of
the 140 um width.

The top's 12,000 cells take about 1,730 um\ :sup:`2` in the spine and the egress
region, which hold about 19,000 um\ :sup:`2` of placeable area. The top is sized by its
partitions and the trunk's wiring, not by its cells, so it runs at low utilization and
has room for the trunk's repeaters.

Partitions and channels
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Extent (um)
     - Content
   * - ``u_lane0``, ``u_lane1``
     - x 0-96 and 108-204, y 116-178
     - Lanes, pins on the south edge
   * - ``u_lane2``, ``u_lane3``
     - x 0-96 and 108-204, y 0-62
     - Lanes, pins on the north edge
   * - Spine
     - x 0-204, y 62-116
     - Ingress, dispatch and trunk registers, configuration, merge and request, ring
       node, sensor
   * - ``u_budget``
     - x 216-356, y 88-178
     - Budget partition, pins on the south edge
   * - Egress region
     - x 216-356, y 0-88
     - Delay line, verdict, egress registers, counters
   * - Channels
     - x 96-108 and 204-216
     - Plain channels of 12 um

The spine is 54 um tall and is a placement region of the top, not a plain channel.
The channels are 12 um wide, the limit for plain top channels.

The trunk leaves the spine eastward through the opening between ``u_lane3`` and
``u_budget`` (x 204-216, y 62-88), which is 26 um tall. On M4 (0.048 um pitch) and M6
(0.064 um pitch) it offers 541 + 406 = 947 horizontal tracks. The stream (529), the
budget request (148) and the budget configuration (92) need about 770 of them, or 81%.
M2 adds 722 tracks where the opening holds no cells. Global-route overflow at the
opening is checked at the first top placement.

Pins
----

===========================  ============  ======================================
Pins                         Edge          Place
===========================  ============  ======================================
``pkt_in_*``, ``clk``,       west          Spine, y 62-116
``rst_n``, scan
``pkt_out_*``                east          Egress region, y 0-88
Ring, ``ring_clk``,          north         Channel between ``u_lane0`` and
``ring_rst_n``,                            ``u_lane1``
``sensor_alarm``
===========================  ============  ======================================

Pins on a vertical edge use M4 and M6, which give 36.5 tracks per um, so the 529
``pkt_out`` pins need 14.5 um and the 605 west pins need 16.6 um. The 37 north pins fit
the 12 um channel on M5 and M7.

A lane has about 1,210 pins (the 530-bit stream and take strobe, 516 configuration bits,
150 result bits, clock, reset and scan). They sit on the edge facing the spine, on M3
and M5, which give 48.6 tracks per um, so they need 25 um of the 96 um edge. The budget
partition's request, configuration, reply and status pins, about 270, face the egress
region on the south edge, in the 29 um west of the south macro row, where the request
arrives from the opening.

Layers
------

Partitions route on M1 to M6, and the top on M1 to M7. The top routes over a partition
only on M7. M8 and M9 carry power. The trunk runs in the spine on M4 and M6.

Macros
------

Macros are placed in orientation N or FN (north rows) and S or FS (south rows), never
rotated.

* The sixteen budget macros stand in two rows of eight along the partition's north and
  south edges, flush with its east edge, with the logic in the 20.8 um band between
  the rows and in the strip west of them. The north row holds way A and the south row
  way B, two pairs to a bank, so a lookup reads one bank in each row.
* The nine delay-line macros stand in a row along the south edge of the egress region,
  four mirrored pairs and one single macro, 126 um long. Their pin edges face the escape
  channels into which the trunk drops from the band at y 62-88.

Sensor
------

The sensor (12 x 12 um with a 3 um halo) sits in the spine with its center on the lanes'
common corner at x = 102 um, y = 89 um, where the package thermal model puts the
hotspot. The requirement allows 30 um. With its halo it takes x 93-111, y 80-98, which
leaves 18 um bands above and below it for the trunk on M2 to M6. No wire of M1 to M5
crosses it, and the trunk may pass over it on M6. The sensor's signal pins are on M6 at
its north edge and its supply pins on M7. Its code and clock stay in the spine, and its
alarm runs north through the channel between ``u_lane0`` and ``u_lane1``.


Power
=====

Partitions have M1 and M2 rails and M5 and M6 straps, with their M6 straps as block
pins. The top has the same rails and straps in its own regions and an M8 and M9 mesh
over the whole die, joined to the partitions' M6 pins. The core is fed from a bump array
on M9 at a 30 um pitch with 16 um pads, alternating ``VDD`` and ``VSS``. On the die that
gives 12 columns (x = 15 to 345 um) and 6 rows (y = 15 to 165 um), 72 sites. Set the
final pitch from the first IR run.

Static IR drop is limited to 2% per rail. A partition's drop adds to the top's, so
the limit is shared as 0.5% to each partition and 1.5% to the top. At the nominal
0.7 V these are 3.5 mV and 10.5 mV. The IR analysis counts 2 mW for each SRAM macro,
50 mW for all 25.

The sensor has its own 0.7 V pair, ``VDD_SNS`` and ``VSS_SNS``, from two dedicated
bumps. They take the two array sites nearest the sensor, at x = 105 um and y = 75 and
105 um, which hold one ``VSS`` and one ``VDD`` site, so the alternation of the core
array holds and 70 sites remain for the core. Core M8 and M9 are cut under those two
bumps and along the pair's path, and the core grid leaves a window on M1 to M9 over the
sensor and its halo, where the pair comes down to the M7 pins. At 3 mA and 2% the pair
may have at most 4.7 ohm on each rail from bump to pin. The first core IR run is made
with the two sites missing, since they sit at the hotspot.


Clock tree
==========

``clk`` enters on the west edge and runs along the spine to a point beside the sensor
near the lanes' common corner. From there the top's tree feeds the four lanes' clock
pins at equal distance, the budget partition, the top's registers and the delay-line
macros. The macros' clock pins hang on the register tree. Each partition builds its own
tree, and the top balances its registers against the partitions' insertion delay.
Flat timing across both levels decides. ``ring_clk`` has a small tree of its own in the
north of the spine, with the ring node and the sensor.


Scan
====

Scan flops replace all flops except the first stages of the synchronizers and the reset
synchronizers. A chain holds at most 1,000 flops and never mixes clocks. The chain
counts follow each level's flop count by estimate:

====================  ========================  ======  ===================
Level or domain       Flops (estimate)          Chains  ``scan_in`` bits
====================  ========================  ======  ===================
``qpv_lane``, each    4,500 at N = 3, 5,150     6       5:0, 11:6, 17:12,
                      at N = 4                          23:18
``qpv_budget``        about 3,300               4       27:24
Top, ``clk``          about 5,500               7       34:28
Top, ``ring_clk``     about 760                 1       35
Total                                           36
====================  ========================  ======  ===================

The top's ``clk`` domain is mostly the stream's register stages and the core
configuration copies. Its ring domain is the 580 shadow bits, the node's 8 word stages
and the sensor and status registers. K, the top's chain count, is fixed at the first
synthesis. Chains are stitched by location after the first global placement, and a
scan shift simulation flushes every chain.


Verification
============

The reference model and the self-checking top-level testbench are written from
"pepino-qpv interface" independently of the RTL. The testbench runs the whole
design and serves every level. Its runs are:

==================  ============================================================
Run                 Content
==================  ============================================================
``workload``        Sustained traffic of mixed sizes, line rate and activity
``minsize``         64-byte frames, one start every cycle
``key_rotation``    Key changes by commit, both key phases
``reset_core``      Core reset alone in traffic, access right after it
``reset_ring``      Ring reset alone in traffic, access right after it
``charges``         Charges to one address at distances 1 to 4 across ticks
``table_fill``      More than 2,048 sources, kick-out and stash overflow
``idle_wrap``       A source idle past the timestamp wrap, a seed commit
``protocols``       Fragments, extension headers, VLAN, QUIC classes
``malformed``       Truncated headers and headers past the window
``ring_config``     Every register, counters, commit in traffic
==================  ============================================================

Each run prints the port-to-port latency and its spread, and the workload run the line
rate. The targets are 100% line rate, at most 38 cycles and a spread of 0. The
project's own scripts also cover the scan shift, the four-state reset check, flat
timing across both levels and the floorplan targets (utilization, channel width, Vt
mix, sensor placement and halo, pin sides, macro orientation and chains).
