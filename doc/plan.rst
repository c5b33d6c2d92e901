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

The block is built in ASAP7 and hardened in two levels. The specification asks for
1.0 GHz, and release 1.4 runs at 1.25 GHz (section `Speed grade at 1.25 GHz`_). The exact behaviour
at the ports and registers is given in "pepino-qpv interface". Sizes, counts and areas
below are those of release 1.2 as built, rebuilt from a clean checkout of the commit that
the README names, with releases 1.0 (commit de55f4c) and 1.1 (commit 36a4b2f) beside them
where they differ. Each figure names the report that gave it.


Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 44 12 14

   * - Level
     - Instances
     - Units
     - Cells, synthesized
     - Macros
   * - ``pepino_qpv``
     - 1
     - Ingress, dispatch, trunk registers, delay line, egress, result merge, budget
       request, verdict, ring node, shadow and core configuration registers, counters,
       time base, sensor interface, reset synchronizers
     - 15,309
     - 9 ``fakeregfile_64x64``, 1 ``droop_temp_sensor``
   * - ``qpv_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - Header window, field extractor, message builder, SipHash round units, tag
       compare, token age, result register
     - 26,370 each
     - none
   * - ``qpv_budget``
     - 1 (``u_budget``)
     - Address hash, lookup, row patch, stash, refill, charge, insert, kick-out,
       refresh sweep, table clear
     - 21,674
     - 16 ``fakeregfile_128x64``

The cell counts are standard cells from each level's synthesis report, without macros
and partition instances. The block holds 63,353 unique cells and 142,463 in all after
synthesis, 169,174 logic cells after layout, and 25 SRAM macros (release 1.0: 65,661,
144,771 and 194,386). SRAMs, clock gates and
synchronizers are instantiated only through the wrappers ``qpv_sram_64x64``,
``qpv_sram_128x64``, ``qpv_clock_gate``, ``qpv_sync`` and ``qpv_reset_sync``. The kit's
fakeregfile simulation models do not match the LEF pins, so the project writes its own
models from the LEF pin list. These models return unknown data for a read of a row that
is written on the same edge.

The lane's parameter ``SIPHASH_UNITS`` (*N*) is 3, the smallest value allowed. Round
unit *k* takes the lane's packets in turn and is busy for 12 cycles with each, so a lane
checks one packet every 12 / *N* cycles. The round-robin dispatch gives a lane at most
one packet every 4 cycles, which three units cover without a wait. A fourth unit would be
added only for timing, and timing did not need it.


Sizes as built
==============

The synthesized counts below come from each level's synthesis report (``cells.rpt``
and the log in ``build/LEVEL/synth``), without macros and partition instances. The placed
counts come from the DEF written after placement and from the final DEF, and count logic
cells alone, without taps, end caps, fill, decaps and spare cells (``make cell-classes``).
Release 1.0 is commit de55f4c, release 1.1 commit 36a4b2f and release 1.2 the commit
named in the README, each rebuilt from a clean checkout. Release 1.2 synthesizes the same
netlists as release 1.1.

===============  ===========  ===========  ===============  ========  ========  ========  ======  =========
Level            Synthesized  Synthesized  After placement  Final     Final     Final     Spares  Registers
                 1.0          1.1, 1.2     1.2              1.0       1.1       1.2       1.2     1.1, 1.2
===============  ===========  ===========  ===============  ========  ========  ========  ======  =========
``qpv_lane``     26,370       26,370       29,260           32,760    30,484    30,332    392     5,494
``qpv_budget``   26,105       21,674       26,661           33,594    26,956    27,316    392     3,292
``pepino_qpv``   13,186       15,309       18,617           29,752    20,282    20,340    350     6,329
Block            144,771      142,463                       194,386   169,174   168,984   2,310
===============  ===========  ===========  ===============  ========  ========  ========  ======  =========

The block row counts four lanes. Layout adds port buffers, clock trees, hold cells, and
repair buffers and resized logic on long or late paths. In release 1.2 the final lane holds
1,044 port buffers, 295 clock buffers and 198 hold and delay cells, the budget partition
247, 225 and 31, and the top 579, 347 and 1,292. Of the top's, 670 delay the packet
inputs, whose minimum delay the specification fixes at 0 ps, 421 the lanes' results into
the top's capture registers, and most of the rest the scan inputs. The top holds 4,545 repair buffers and resized cells, against
5,240 in release 1.1, since its delay-line macros share 48 tie cells in place of 645. The
run records "Area recovery for release 1.1" and "Outline and spare cells for release 1.2"
count every class and give the causes and fixes.

The tables below give each level's synthesized cells by unit (``make unit-cells``), counted
in its synthesized netlist by following every cell's fanout to the registers and macro pins
that it feeds. A unit owns its registers and the logic that feeds only them. Logic that
feeds registers of several units is shared out evenly between them. Totals include the
macros and partition instances.

``qpv_lane``
------------

============================================================  =========  =========  =============  =============
Unit                                                          Cells 1.0  Cells 1.1  Registers 1.0  Registers 1.1
============================================================  =========  =========  =============  =============
Round units, three, with the message builder that loads them  12,695     12,695     2,123          2,123
Field extractor                                               6,378      6,378      420            420
Finalization, tag compare, token age, result register         4,204      4,204      494            494
Header window                                                 1,896      1,896      1,419          1,419
Input and configuration registers                             1,040      1,040      1,038          1,038
Drivers of the result ports                                   157        157        0              0
Total                                                         26,370     26,370     5,494          5,494
============================================================  =========  =========  =============  =============

The lane is unchanged since release 1.0. Its three round units, the smallest count
allowed, take half of its cells.

``qpv_budget``
--------------

============================================================  =========  =========  =============  =============
Unit                                                          Cells 1.0  Cells 1.1  Registers 1.0  Registers 1.1
============================================================  =========  =========  =============  =============
Lookup, at-cap test of the eight slots (cycles 28 to 30)      7,932      6,173      518            502
Lookup, row image, compare, row patch and slot choice         4,697      3,962      667            667
Lookup, hash, refill, charge, write stages and reply          2,066      2,015      603            590
Background engine (kick-out and refresh sweep)                5,221      4,289      612            612
Stash, eight entries of 78 bits with three writers            3,316      2,259      624            624
Write data, addresses, enables and clock gates of the macros  1,929      2,050      0              0
Request, configuration, seed, clear and status registers      960        942        297            297
Total                                                         26,121     21,690     3,321          3,292
============================================================  =========  =========  =============  =============

The partition holds 21,674 cells in release 1.1 against the first estimate of 18,000. The
replacement rule needs the refilled budget of every slot of both buckets in the cycle that
chooses a place for an insert, so the lookup computes *B* + ``RATE`` * ``age`` - ``CAP``
for eight slots at once in carry-save form. In release 1.1 each slot takes one multiple of
``RATE`` (0, ``RATE``, 2 ``RATE`` or 3 ``RATE``) for every two bits of its timestamp, which
halves the rows of each slot's adder tree. The product counts ``RATE`` * ``now`` less
``RATE`` * *timestamp*, and adds ``RATE`` * 4096 when the timestamp is ahead of ``now``, so
the age is taken modulo 4096. 3 ``RATE`` is formed from the ``RATE`` register without a
register of its own, so every multiple follows a commit in the same cycle. The stash keeps
eight full entries in flops, each written by the lookup's insert, by its update and by the
engine, and each entry, the engine's held words and the seed, clear row and pass count now
sit behind clock gates instead of muxes that hold their value. Each of the sixteen macros has
its own write data, address and enable, because the lookup and the engine write different
macros in one cycle. None of this logic was padded to reach a size or cut to meet the
estimate.

``pepino_qpv``
--------------

=============================================================  =========  =========  =============  =============
Unit                                                           Cells 1.0  Cells 1.1  Registers 1.0  Registers 1.1
=============================================================  =========  =========  =============  =============
Ingress port register and dispatch                             1,616      1,620      1,068          1,068
Trunk registers                                                790        1,311      525            1,046
Result capture, merge and budget request                       1,300      1,300      790            790
Verdict                                                        50         50         20             20
Delay line, with its nine macros                               1,408      2,476      548            1,079
Egress                                                         551        551        530            530
Drop counters                                                  1,212      1,235      272            272
Ring node, configuration registers, commit, core reads, ready  4,148      4,139      1,447          1,447
Time base                                                      264        260        61             61
Sensor interface and sensor                                    26         26         12             12
Reset synchronizers                                            7          6          4              4
Partition instances and the drivers of their inputs            1,275      1,796      0              0
Drivers of the output ports                                    554        554        0              0
Total                                                          13,201     15,324     5,277          6,329
=============================================================  =========  =========  =============  =============

The top grew by 2,108 cells in release 1.1. Its stream is carried by a trunk register for
each column of lanes, and by a haul register and a write register to the delay-line macros,
each placed by its loads (see `Stream registers`_). The second trunk copy adds 521
registers and the same number of inverters in front of the lanes' inputs, and the haul and
write rows 531 registers each in place of the write register of 529. With the router's
buffering against crosstalk turned off, which took the top's repair cells from 15,459 to
8,511, these registers took them on to about 5,100. Where the few-cell setup repair still
left a miss, on a scan input that crosses the die to the budget partition, the router's whole
repair ran after it and the top held 6,897. The scan inputs now reach their chains through a
BUFx12f every 60 um, the few-cell repair meets, and the final top holds 5,240.


Clocks, resets and modes
========================

============  ===========  =============  ==============  ============================
Clock         Port, edge   Period, func   Period, shift   Domain
============  ===========  =============  ==============  ============================
``clk``       west         0.8 ns         10 ns           everything but the ring node
``ring_clk``  north        10 ns          10 ns           ring node, shadows, sensor
============  ===========  =============  ==============  ============================

The two clocks are asynchronous. Every crossing goes through a ``qpv_sync`` (two flops)
or is qualified by a signal that did, and is bounded by a maximum delay of one core
cycle, 0.8 ns (1.0 ns up to release 1.3). The commit uses a four-phase handshake, core reads a request and acknowledge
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

Every packet takes the same path, whatever its class, and reaches the budget request,
the verdict and the egress in the same cycles, so the latency is the same for all. The
stream itself waits in the delay line while its verdict is computed.

==========  ==========================================================  ======
Cycles      Stages                                                      Level
==========  ==========================================================  ======
0-2         Ingress port register, dispatch, trunk registers            top
3-21+g      Input register (beats 0 to 2 by cycle 8), field
            extraction, 12 SipRounds, finalization, result register     lane
22+g-26     Result capture held to cycle 25, merge, budget request      top
27-32       Request register and hash, table read, compare and patch,
            refill, charge, reply register                              budget
33-34       Verdict, delay-line read, egress port register              top
==========  ==========================================================  ======

Here *g* (0 to 3) is the number of cycles that the lane's window waited for beats behind
cycles with ``valid`` low ("pepino-qpv interface", Classification). The lane's result
moves with *g*, and the top's capture register absorbs it, so the budget partition sees
every request in cycle 26.

The requirement is one latency for every packet of at most 38 cycles, because the
downstream timestamp unit assumes it. The budget of register-to-register steps is:

===============================  ===============  ======
Step                             Registers        Cycles
===============================  ===============  ======
Ingress to trunk                 0 to 2           2
Trunk to lane input              2 to 3           1
Lane                             3 to 21+g        18+g
Lane result to top capture       21+g to 22+g     1
Capture, merge and request       22+g to 26       4-g
Request to budget input          26 to 27         1
Budget                           27 to 32         5
Reply to verdict                 32 to 33         1
Verdict to egress                33 to 34         1
Total                                             34
Limit                                             38
Spare                                             4
===============================  ===============  ======

The 4 spare cycles are kept for layout. If a crossing cannot close in one cycle (the
trunk to the far lanes, or the request and reply through the opening east of the
spine), a register stage is added on that path, and the delay line grows by the same
count, so the latency stays one number. Any change of a level's own latency must be made
in this plan and in "pepino-qpv interface" first.

The delay line holds 529 bits (``valid``, ``sop``, ``eop``, ``empty``, ``meta`` and
``data``) in nine 64 x 64 macros, 576 bits wide. A haul register (cycle 2) and a write
register (cycle 3) carry each beat from the dispatch register to the macros, and a row is
read back 29 edges after its write, so the read data lands in cycle 33. The write address
is a counter and the read address trails it by a fixed offset, so 64 rows cover the delay
with room to spare.

Each column of lanes has its own trunk register, ``u_trunk_west`` for lanes 0 and 2 and
``u_trunk_middle`` for lanes 1 and 3. Both are loaded from the dispatch register in the
same cycle, so every lane sees its beats in cycle 3.

The one-cycle charge loop at cycle 31 is the budget partition's tight spot. The refill
increment from the predecessor's timestamp is computed at cycle 30, so the loop holds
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
61:60   idle count    Advanced by aging rounds
59:48   timestamp     Ticks modulo 4096
47:24   budget        Bytes
23:0    fingerprint   From the address hash, never 0
======  ============  =================================

A lookup reads bank *a*\ [7] row *a*\ [6:0] of way A and bank *b*\ [7] row *b*\ [6:0] of
way B, eight macros. The other bank of each way is free in that cycle for the
background engine. A lookup for the same source as the lookup one cycle ahead (equal
bucket *a* and fingerprint) reads no macro and takes that lookup's patched row, so a flood from one source leaves
the read ports to the background engine.

Every request must see the table as left by all requests ahead of it. At cycle 29 the
row image and the stash are patched with the slot writes and stash changes decided at
cycles 30 and 31 and in the two write stages W1 and W2 that follow cycle 31. W2 covers
the macro's read-during-write window. Allocation skips the slots that these requests
claimed, and budgets, timestamps and flags are forwarded. The charge at cycle 31
forwards only from the request one cycle ahead.

The stash holds eight entries in flops, each with the word's fields, a home bucket (way
bit and 8-bit index) and a 5-bit move count. The background engine runs kick-out moves
of stash entries and the refresh sweep, only on banks that no request reads in that
cycle. The sweep visits one bucket per step and the stash once per pass, and a step
falls due every tick. How long a pass of 512 bucket steps and one stash step takes at
each ``TICK_CYCLES`` is given in "pepino-qpv interface", Background work. Without busy
banks it lies inside 2,048 ticks, half of the 4,096 that a 12-bit timestamp allows, at
every ``TICK_CYCLES`` from 4 up.

A bucket step needs a free cycle of its bank only for its read. It writes each refreshed
word as soon as the lookup leaves that word's macro free and no request reads the step's
row, starting with the slot that last waited, whose macro the lookup leaves free four or
five cycles after the step's read. Requests never drop a step: a slot that a request in
flight matches, or that the lookup writes after the step's read, is left to that request.
While steps are due, a kick-out move waits until its bank was free in the cycle before. A
bank that requests keep from the sweep for 256 cycles, or at a read once the pass has run
for 3,584 ticks, is passed over for the rest of the pass and resumed in the next one, and
the passes take the busy banks in turn. A step held at its write for 256 cycles leaves its
bucket for the next pass. Each bank ages in rounds of its 128 buckets, with one aging
round owed for each aging pass. A flooded bank that requests leave free in one cycle in 48
is then visited within about 3,800 ticks at ``TICK_CYCLES`` 4, whatever the requests
write, with the exceptions that the interface lists under Background work. A bank whose
read port requests take in every cycle cannot be read at all, and its entries' refills
wrap after 4,096 ticks.

The hash is keyed by a 32-bit seed that is latched only at the table clear, because a
new seed would strand every stored entry. After a core reset the clear runs once the core
has reloaded its committed configuration, so it latches the committed ``SEED``. The clear
writes one row of all sixteen macros a cycle, 128 cycles in all. An assertion in the RTL checks that an address is stored at
most once.


Floorplan
=========

The die is 396.67 x 196.5 um (77,945.7 um\ :sup:`2`, 2.02:1), with the long side west to
east. The partitions sit around a central spine that carries the stream from the west
pins to the lanes and on to the egress region. All coordinates below are in um from the
die's south-west corner, as placed in the top's final DEF.

::

   y=196.5 +-----------+--+-----------+--+-------------------------+
           |  u_lane0  |ch|  u_lane1  |ch|       u_budget          |
           | 110 x 72  |  | 110 x 72  |  |       148 x 96          |
   y=122.0 +-----------+  +-----------+  |                         |
      west |  spine: ingress, trunk,  S  +-------------------------+ y=98.0
      pins |  keys, merge, ring,         egress region: delay     | east
    y=74.3 +-----------+  +-----------+    line, verdict, egress   | pins
           |  u_lane2  |ch|  u_lane3  |                            |
           | 110 x 72  |  | 110 x 72  |                            |
       y=0 +-----------+--+-----------+--+-------------------------+
           x=0       112.4 124.3    234.5 246.4                   396.7

Release 1.1 kept the budget partition at its release 1.0 outline of 152.388 x 98.82 um,
which started at 46.0% once its cells shrank, and a spine of 54 um. Release 1.2 sizes the
budget partition again at 52% and derives the spine from the bump array, which takes 4.37 um
off the die's width and 6 um off its height:

==================  =====================  =====================
Outline             Release 1.1            Release 1.2
==================  =====================  =====================
``qpv_lane``        110.268 x 72.09 um     110.268 x 72.09 um
``qpv_budget``      152.388 x 98.82 um     148.014 x 96.12 um
Spine               54 um                  48 um
Trunk opening       27.27 um               23.97 um
Die                 401.044 x 202.5 um     396.67 x 196.5 um
Die area            81,211.4 um\ :sup:`2`  77,945.7 um\ :sup:`2`
==================  =====================  =====================

Areas
-----

Each floorplan script sizes its core from the synthesized cell area at the required
starting utilization, so the outlines follow the RTL and are not set by hand.
Utilization is standard-cell area over the core less its macros and the gaps kept
around them. The cell area counts every flop as the scan flop that replaces it after
the floorplan (``SDFH`` in place of ``DFFHQN``), which is 0.27 um wider, so each flop
adds 0.27 x 0.27 = 0.0729 um\ :sup:`2` to the synthesized area. The spare cells (see
`Spare cells`_) are placed into the outline so sized, and are not counted in it. Each
partition keeps four rows (1.08 um) around its core for the pins and the edge of the grid,
and the top eight (2.16 um).

The lane keeps the aspect 62 / 96 of its first plan and is unchanged since release 1.0:

#. Cells: 3,976.96 um\ :sup:`2` synthesized, plus 5,494 x 0.0729 = 400.51 for the scan
   flops, gives 4,377.47 um\ :sup:`2`.
#. Core area at 58%: 4,377.47 / 0.58 = 7,547.4 um\ :sup:`2`.
#. Width: sqrt(7,547.4 x 96 / 62) = 108.10 um, rounded up to 2,002 sites of 0.054 um,
   108.108 um. Height: 7,547.4 / 108.108 = 69.81 um, rounded up to 259 rows of 0.27 um,
   69.93 um.
#. Core 108.108 x 69.93 = 7,559.99 um\ :sup:`2`, which starts at 57.9%, and at 58.6% with
   its 28 spare modules (52.66 um\ :sup:`2`). Die 110.268 x 72.09 = 7,949.2
   um\ :sup:`2`.

The budget partition keeps the aspect 140 / 90 and adds the area that its macros block.
Release 1.2 sizes it from release 1.1's synthesized netlist:

#. Cells: 7,568.62 um\ :sup:`2` synthesized, less 16 x 275.19 = 4,403.01 for the
   macros (275.188 each), plus 3,292 x 0.0729 = 239.99 for the scan flops, gives 3,405.60
   um\ :sup:`2`.
#. Blocked area: a group is two back-to-back pairs of 8.36 x 33.6 um macros with a
   4.5 um pin gap in front of each pin edge, 4 x 8.36 + 4 x 4.5 = 51.44 um wide and
   33.6 + 1.0 = 34.6 um tall with its row gap. Each row holds two groups, so the four
   groups block 4 x 51.44 x 34.6 = 7,119.30 um\ :sup:`2`.
#. Core area at 52%: 3,405.60 / 0.52 + 7,119.30 = 13,668.5 um\ :sup:`2`.
#. Width: sqrt(13,668.5 x 140 / 90) = 145.82 um, rounded up to 2,701 sites, 145.854 um.
   It must be at least 2 x 51.44 + 30 = 132.88 um for two groups and the 30 um pin
   opening between them, which leaves an opening of 42.97 um. Height: 13,668.5 /
   145.854 = 93.71 um, rounded up to 348 rows, 93.96 um, and at least 2 x 34.6 + 10 =
   79.2 um for two rows and 10 um of logic between them, which leaves 24.76 um.
#. Core 145.854 x 93.96 = 13,704.4 um\ :sup:`2`, which starts at 3,405.60 / (13,704.4 -
   7,119.30) = 51.7%, and at 52.5% with its 28 spare modules (52.66 um\ :sup:`2`). Die
   148.014 x 96.12 = 14,227.1 um\ :sup:`2`.

The top adds the spine and the plain channels to the partitions:

#. Width: two lanes, two channels and the budget partition, 2 x 110.268 + 2 x 11.9 +
   148.014 = 392.35 um of core. The channels are drawn at 11.9 um, 0.1 um inside their
   12 um limit, since the partitions are snapped to the M6 pitch when placed. The die
   adds 2 x 2.16 um, 396.67 um.
#. Height: the bump array (see `Power`_) has rows at a 30 um pitch of 16 um pads, so seven
   rows need 6 x 30 + 16 = 196 um of die. Less the two lanes and the margins, 196 -
   2 x 72.09 - 2 x 2.16 = 47.5 um, rounded up to a whole micron, gives a spine of 48 um,
   192.18 um of core and 196.5 um of die. Six rows would take 30 um off the height but a
   seventh of the bumps.
#. Die 396.67 x 196.5 = 77,945.7 um\ :sup:`2`, core 75,401.8 um\ :sup:`2`.
#. Trunk opening below the budget partition: 192.18 - 96.12 - 72.09 = 23.97 um, and
   23.71 um once the partitions are snapped to the M6 pitch.

The spine is set by the bumps and not by the wiring, because global routing of the top
at 48 um, measured as described in `Partitions and channels`_, overflowed in the same
place as at 54 um and its detailed routing ended clean. The outline joined the specification's limits at RTL freeze as 400.666 x 202.5 um
(81,134.9 um\ :sup:`2`), with the lane at 7,949.2 and the budget partition at 14,980.6
um\ :sup:`2`, and the goals allow 1% over each (81,950, 8,030 and 15,130 um\ :sup:`2`).
Release 1.2 is under all three.

The top's own cells take 3,423 um\ :sup:`2` after layout, 17.8% of the 19,259 um\ :sup:`2`
of rows that the top keeps outside the partitions, the macros' pin gaps and the sensor's
halo (the rows of its final DEF). The top is sized by its partitions and the bump array,
not by its cells, so it runs at low utilization and has room for the trunk's repeaters.

Partitions and channels
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Region
     - Extent (um)
     - Content
   * - ``u_lane0``, ``u_lane1``
     - x 2.16-112.43 and 124.27-234.54, y 121.98-194.07
     - Lanes, placed N, pins on their south edge
   * - ``u_lane2``, ``u_lane3``
     - x 2.16-112.43 and 124.27-234.54, y 2.18-74.27
     - Lanes, placed FS, pins on their north edge
   * - Spine
     - x 2.16-234.54, y 74.27-121.98
     - Ingress, dispatch and trunk registers, configuration, merge and request, ring
       node, counters, time base, sensor
   * - ``u_budget``
     - x 246.38-394.40, y 97.98-194.10
     - Budget partition, placed N, pins on its south edge
   * - Egress region
     - x 246.38-394.51, y 2.16-97.98
     - Delay line, verdict, egress registers
   * - Channels
     - x 112.43-124.27 and 234.54-246.38
     - Plain channels of 11.84 um

The spine is 47.72 um tall between the lanes' snapped edges and is a placement region of
the top, not a plain channel. The project's layout check measures all three facing pairs
of partitions at 11.84 um, within the 12 um limit.

The trunk leaves the spine eastward through the opening between ``u_lane3`` and
``u_budget`` (x 234.54-246.38, y 74.27-97.98), 23.71 um tall. On M4 (0.048 um pitch) and
M6 (0.064 um pitch) it offers 494 + 370 = 864 horizontal tracks, less the top's M6
straps, for the stream (529), the budget request (148), the budget configuration (92) and
the partition's clock, reset, test and scan pins (12), at least 781 wires or over 90%.

The wiring was measured at global routing of the placed and clocked top, with the
router's congestion passes turned off so that the first demand shows (``make
congestion-map``, which reads the congestion report in bins of 10 um). The sensor's halo
closes M1 to M5 over 18 um of the spine's height. M7 runs north and south, so the trunk
passes over the sensor on M6 alone and crowds into the rows above and below it:

========================================  ===================  ===================
First global route, top                   Spine 54 um (1.1)    Spine 48 um (1.2)
========================================  ===================  ===================
Overflow, whole die                       4,459                4,976
Spine beside the sensor (20 um each way)  3,972, 189% at most  4,407, 200% at most
Trunk opening (15 um wider each way)      3, 114% at most      4, 114% at most
========================================  ===================  ===================

In both floorplans almost all of the overflow lies in the 20 um columns on either side of
the sensor's centre, and the opening is nearly free. The lower spine adds a tenth to the
overflow beside the sensor, where the rows above and below the halo lost 3 um each. The
router's congestion passes clear it in both, and detailed routing ends without a violation.
The crowding comes from the trunk having M6 alone over the sensor, which no spine height
up to 54 um removed, so the bump array sets the spine.

Pins
----

====================================  =====  ================  =========  ======
Pins                                  Edge   Extent (um)       Layers     Count
====================================  =====  ================  =========  ======
``pkt_in_*``, ``clk``, ``rst_n``,     west   y 74.32-122.19    M4, M6     605
``scan_en``, ``test_mode``, scan
``pkt_out_*``                         east   y 2.17-37.97      M4, M6     529
Ring, ``ring_clk``, ``ring_rst_n``,   north  x 118.96-124.28   M5, M7     37
``sensor_alarm``
====================================  =====  ================  =========  ======

The west pins sit along the spine and the north pins at the north end of the channel
between ``u_lane0`` and ``u_lane1``. The east pins start at the south-east corner, next
to the egress registers. A lane's 1,204 signal pins fill its whole spine-facing edge
(0.55 to 109.70 um along it) on M3 and M5, at a 0.144 um pitch on each layer. The budget
partition's 273 signal pins sit in the 43 um of its south edge between the two macro
groups (52.53 to 95.48 um), where the request arrives from the opening. Each level's
pin order table, handed off with its views, gives every pin's edge, layer, offset and
width.

Stream registers
----------------

The placement puts the stream's registers where their bits go, after the first global
placement and before the scan chains are stitched:

==========================  ===================================================
Registers                   Place
==========================  ===================================================
``u_trunk_west``,           Mean of the ``lane_in_*`` pins that they drive, in
``u_trunk_middle``          the spine between the two lanes of their column
Delay-line write register   Mean of the macro pins that it drives, north of the
                            macros
Dispatch, haul, ingress     Halfway between the pin that drives them and the
and egress registers        mean of their loads
==========================  ===================================================

Each register goes to the nearest free site and keeps its place through the timed
placement, and legalization moves it last. In the final layout the trunk copies' nets
carry no repair cell and the write register's 5. The dispatch register's nets carry
1,042 and the haul register's 663, because their bits run 100 to 200 um. Repair keeps 35%
of the slew limit in hand, because extraction of the routed top gave these nets slews up
to 30% above the placement's estimate.

Layers
------

Partitions route on M1 to M6, and the top on M1 to M7. The top routes over a partition
only on M7. M8 and M9 carry power. The trunk runs in the spine on M4 and M6.

Macros
------

Macros are mirrored but never rotated.

* The sixteen budget macros stand in two rows of eight along the partition's north (N
  and FN) and south (FS and S) edges, in four groups of two back-to-back pairs, two
  groups to a row with the pin opening between them. The north row holds way A and the
  south row way B, two pairs to a bank, so a lookup reads one bank in each row. Every
  macro starts 0.032 um past an M5 pitch, so that no M5 track lies over its pins.
* The nine delay-line macros stand in a row along the south edge of the egress region
  (x 250.94-375.53, y 2.21-30.21), in N and FN, four pairs whose pin edges face each
  other across a 9 um gap and one single macro with a gap of its own. The trunk drops
  into those gaps from the opening.

Sensor
------

The sensor (12 x 12 um with a 3 um halo) sits at x 112.38-124.38, y 92.32-104.32. Its
center (118.38, 98.32) lies 0.2 um from the lanes' common corner (118.35, 98.13), the
mean of the four lanes' outline corners, where the package thermal model puts the
hotspot. The requirement allows 30 um. With its halo it takes x 109.38-127.38,
y 89.32-107.32, in the spine between the two columns of lanes. No cell sits in the halo
and no wire of M1 to M5 crosses the sensor, and the trunk may pass over it on M6.
The sensor's signal pins are on M6 at its north edge and its supply pins on M7. Its code
and clock stay in the spine, and its alarm runs north through the channel between
``u_lane0`` and ``u_lane1``. The run record "Sensor requirements against the built top"
gives each check with the run that made it.


Power
=====

Partitions have M1 and M2 rails and M5 and M6 straps, with their M6 straps as block pins.
The lane's straps run at a 5.4 um pitch (13 pins on each net). The budget partition's run
at 2.7 um (35 pins on each net), since its sixteen macros draw most of its current, and
the macros' M4 supply bars are strapped up on M5 over the macros. The top has the same
rails and straps in its own regions, M7 straps at a 10.8 um pitch (2.7 um over the
partitions and the delay line), and an M8 and M9 mesh of 2 um straps at a 6 um pitch over
the whole die, joined to the partitions' M6 pins.

The core is fed from a bump array of 13 columns and 7 rows at a 30 um pitch, 91 sites,
with pad centres at x = 20.66 + 30 *i* and y = 8.24 + 30 *j* um. Each bump is a 16 um
pad on the M9 straps of its net, and the rails alternate as on a checkerboard
(``VDD`` where *i* + *j* is even). The mesh repeats every 6 um, a fifth of the bump
pitch, and each pad's west edge falls 0.5 um into a ``VDD`` strap, so every pad covers
at least 4.5 um of its own net's straps. After the sensor's two sites, 45 sites feed ``VDD`` and
44 feed ``VSS``.

The pads lie wholly inside the die, 0.24 um from its south edge and 0.26 um from its north
edge. The array continues the chip's 30 um bump grid where the instances stand on a pitch
that is a multiple of 30 um, 210 um from south to north and 420 um from west to east,
which leaves 13.5 um and 23.33 um between instances for the chip's own wiring. Abutted
instances would put two rows of pads 0.5 um apart. Seven rows with the 7 um of clearance
at each edge that abutment would need take 210 um of height, which the outline's goal of
81,950 um\ :sup:`2` does not allow, so the pitch is a placement rule of the chip, given
in "pepino-qpv integration".

Static IR drop is limited to 2% per rail. A partition's drop adds to the top's, so the
limit is shared as 0.5% to each partition and 1.5% to the top, 3.5 mV and 10.5 mV at the
nominal 0.7 V.

The drop is analysed at the power of the testbench's workload run on the final netlist
with extracted parasitics. Each SRAM macro counts its Liberty power plus the
specification's 2 mW, because sign-off adds the configured 2 mW to whatever the macro's
Liberty states. That is harsher than the specification's 2 mW alone. The sensor counts
2.1 mW (3 mA at 0.7 V), and each partition enters the top with the power of its own whole
run. The fakeregfile Liberty views are typical-only models, so every power and drop
figure that includes the macros is an estimate.

Power at the workload (TT) and the worst static drop of each level's whole sign-off run,
for release 1.0 (commit de55f4c, as its README gives them), release 1.1 (clean rebuild of
36a4b2f, runs lane-rec11b, budget-rec11b and top-rec11b) and release 1.2 (clean rebuild
named in the README, runs lane-rec12, budget-rec12 and top-rec12):

===============  =========  =========  =========  ======================  ======================  ======================
Level            Power 1.0  Power 1.1  Power 1.2  Drop 1.0                Drop 1.1                Drop 1.2
===============  =========  =========  =========  ======================  ======================  ======================
``qpv_lane``     3.93 mW    3.89 mW    4.09 mW    0.316%                  0.310% VDD, 0.308% VSS  0.283% VDD, 0.286% VSS
``qpv_budget``   42.48 mW   40.40 mW   40.37 mW   0.141% VSS              0.119% VDD, 0.207% VSS  0.112% VDD, 0.128% VSS
``pepino_qpv``   142.1 mW   140.8 mW   141.6 mW   1.331% VDD, 1.325% VSS  1.339% VDD, 1.331% VSS  1.348% VDD, 1.337% VSS
Sensor pair      (in top)   (in top)   (in top)   0.10% VDD_SNS,          0.10% VDD_SNS,          0.19% VDD_SNS,
                                                  0.61% VSS_SNS           0.61% VSS_SNS           0.66% VSS_SNS
===============  =========  =========  =========  ======================  ======================  ======================

The top's power includes the partitions' own (four lanes and the budget partition) and the
macros' 2 mW each. The lane draws 0.2 mW more in release 1.2, for its 56 clocked spare flops.
The top's worst points are the delay-line macros in both rails, in the one row along the south
edge that the narrower die leaves where it was. Every drop stays within its share.

The budget partition's ``VSS`` rose to 0.207% in release 1.1 while its power fell, because
130 of its ``VSS`` rails start 2.622 um west of their first via: the ``VSS`` M5 strap at
52.680 um ends 18 nm short of the rails' ends at 52.758 um, so each such rail is fed from one
side. A clock leaf buffer stood on one of these stubs in both releases, 0.894 um out in 1.0
and 1.542 um out and driving 43 registers in 1.1, which doubled the product of current and
distance. In release 1.2 no leaf buffer stands on a stub. The stubs remain, and the drop is
within its share.

The top's whole run at b0355a3 failed the drop at ``u_budget`` (2.90% on ``VDD`` and
2.83% on ``VSS`` against 1.5%). Its power report put the partition at 127.2 mW, 118 mW
of it in the sixteen table macros, whose Liberty charges 1.345 pJ on every edge of
``rclk`` and ``wclk`` whether the port is enabled or not. Since commit 6f304c9 each table
macro's read and write clocks pass a clock gate opened by the port's enable (and by
``test_mode`` in scan), so an idle port sees no edge. The clock tree hangs each macro's
pair of gates on a buffer of its own at the root of the register tree.

==============================  =================  ==================
Whole run of ``qpv_budget``     budget-signoff4    budget-signoff5
==============================  =================  ==================
Power at the workload           127.2 mW           42.5 mW
Of it, the sixteen macros       118 mW             35.7 mW
Static drop, worst rail         0.489%             0.141%
==============================  =================  ==================

Of the 35.7 mW of the macros, 32 mW is the specification's 2 mW each, which does not
depend on the clock. At the top the partition's drop is no longer the worst, and both
core nets now pass at the delay line:

==============================  ===================  =======================
Whole run of ``pepino_qpv``     pepino_qpv_full3     pepino_qpv_full4
==============================  ===================  =======================
Power at the workload           226.9 mW             142.1 mW
Static drop, ``VDD``            2.90% at u_budget    1.33% at the delay line
Static drop, ``VSS``            2.83% at u_budget    1.32% at the delay line
==============================  ===================  =======================

The nine delay-line macros are now the largest load of the top, 67.9 mW of its 142.1 mW
(49.9 mW from their Liberty and 18 mW from the 2 mW each), all in one 125 um row
along the south edge. Their own M5 to M7 straps, two to four times as dense as the
core's, hold them at 1.33%.

The sensor has its own 0.7 V pair, ``VDD_SNS`` and ``VSS_SNS``, from two dedicated bumps.
They take the ``VDD`` and the ``VSS`` site nearest the sensor, at (110.66, 98.24) and
(140.66, 98.24), 7.7 um and 22.3 um from its centre, so the checkerboard of the core
array holds around them. Core M8 and M9 are cut under those two pads and along the pair's
path, and the core grid leaves a window over the sensor and its halo on every layer. Each
net of the pair comes down on four M9 straps under its pad and three 2 um M8 straps to
the sensor's M7 pin. At 3 mA and 2% the pair may have at most 4.7 ohm on each rail from
bump to pin, but the top's configuration holds it to the top's 1.5%.


Clock tree
==========

``clk`` enters on the west edge and runs along the spine to a point near the lanes'
common corner. From there the top's tree feeds the four lanes' clock pins, the budget
partition, the top's registers and the delay-line macros. The delay-line macros' clock
pins hang on the register tree, each with a buffer of its own two stages above the leaf of
the nearest register, so they are clocked two buffer delays before the write register
beside them. The write data then meets the macros' 50 ps of hold without a delay cell on
each bit, and the write and read paths have the time to spare. Each partition builds
its own tree, and the top balances its registers against the partitions' insertion delay.
Flat timing across both levels decides. ``ring_clk`` has a small tree of its own in the
north of the spine, with the ring node and the sensor.

The top's spare flops are held off the clock nets while its tree is built, and then hang
on the leaf of the nearest free-running register of their own clock. As sinks of the
builder, the modules in the plain channels and east of the delay line drew the top's
registers 26 ps later on average against the partitions' clock pins, and the paths into the
partitions lost that much. The partitions' modules lie among their registers and are ordinary sinks.

The packet inputs' minimum delay is 0 ps, counted like every port budget from the
register nearest the tree's mean arrival. The ingress registers stand at the west end of
the tree and follow that register by 20 to 40 ps, by the tree that each run builds, so
each packet input that feeds one register alone takes a delay cell (``HB4xp67``) as its
port buffer. A plain buffer there left one to three delay cells to add behind it on every
bit. The ECO stage repairs the hold of the packet and core scan inputs as
if their minimum delay were 10 ps early, because flat timing counts the port budgets from
the mean arrival over both levels, and the routed partitions' registers are clocked 11 ps
(FF) to 20 ps (SS) before the top's own (``make clock-levels``). The hold repair of the clock tree stage leaves the packet inputs alone and routing
repairs them, because the placement estimate put the ingress clocks 13 to 40 ps earlier
than the routed estimate did and the cells chosen first were too small.

The whole sign-off runs of release 1.2 (lane-rec12, budget-rec12 and top-rec12) give each
level's insertion delay, from its own clock pin to the mean arrival at its own registers:

====================  ========  ========  ========
Level and clock       SS        TT        FF
====================  ========  ========  ========
``qpv_lane``          245.9 ps  173.8 ps  133.7 ps
``qpv_budget``        227.9 ps  159.8 ps  122.4 ps
Top, ``clk``          491.4 ps  351.1 ps  272.4 ps
Top, ``ring_clk``     240.0 ps  168.4 ps  128.5 ps
====================  ========  ========  ========

Across both levels (the clock level check on flat timing, late arrivals at SS), the
lanes' registers arrive 18.8 to 20.2 ps before the top's mean of 527.2 ps and the budget
partition's 36.0 ps before it, within the 50 ps that each partition is allowed. In release
1.1 the lanes arrived 1.8 to 3.9 ps after the top's mean. The ECO stage's hold margin on the
core inputs covers the difference that this makes to flat timing's port budgets.


Scan
====

Scan flops replace all flops except the first stages of the synchronizers and the reset
synchronizers. A chain holds at most 1,000 flops and never mixes clocks. Chains are
stitched by location after the first global placement, so that the placement sees them,
and stitched again along the clock tree once it is built. The second stitch walks the tree
depth first and takes each leaf's flops nearest first, so that neighbours in a chain share
their clock path up to the last buffer and their shift hold loses almost nothing to the
derates and skew of branches they do not share. The top's tree spans the die, so each of
its chains starts at the end nearer its ``scan_in`` pin, and a hop of over 20 um between
neighbours gets a buffer beside the driving flop. A scan shift simulation flushes every
chain. The clock tree stage's logs of release 1.2 give these chains, spare flops included:

====================  ==========  =====  ======  ==================  ===================
Level or domain       Scan flops  Spare  Chains  Flops a chain       ``scan_in`` bits
====================  ==========  =====  ======  ==================  ===================
``qpv_lane``, each    5,550       56     6       925 (six)           5:0, 11:6, 17:12,
                                                                     23:18
``qpv_budget``        3,348       56     4       837 (four)          27:24
Top, ``clk``          5,560       48     7       795 (six), 790      34:28
Top, ``ring_clk``     806         2      1       806                 35
Total                 31,914      330    36
====================  ==========  =====  ======  ==================  ===================

Release 1.0 had 3,321 scan flops in the budget partition, in chains of 831 (three) and 828,
and 4,460 in the top's ``clk`` domain, in chains of 638 (six) and 632. Release 1.1 added the
second trunk copy and the haul register to the top, and dropped 29 constant or copied
registers from the budget partition. Release 1.2 adds only the spare flops.

The top's ``clk`` domain is mostly the stream's register stages and the core
configuration copies. Its ring domain is mostly the 580 shadow bits, with the ring node
and the sensor and status registers. The top keeps nine synchronizer first stages and
the four flops of its two reset synchronizers out of the chains.


Spare cells
===========

Every level carries modules of spare cells, so that a functional fix found after the base
layers are made can be wired from them with new metal masks alone. A module holds
fourteen cells side by side in one row:

=================  =====  ======================================================
Cell               Count  Kind of fix it serves
=================  =====  ======================================================
``SDFHx1``         2      A missing or extra register stage, a held or retimed bit
``NAND2x1``        2      A condition or enable that is wrong or missing
``NOR2x1``         2      The same, in the other polarity
``INVx2``          2      A polarity, or the select of a multiplexer
``BUFx4``          1      A slow or long net, a slew limit, a hold delay
``AO22x1``         1      A two-input multiplexer, with one of the inverters on its
                          select, because the library has no multiplexer cell
``XOR2x1``         1      A bit compare, a parity, an inversion under control
``AOI21x1``        1      A three-input gate, or an enable added to a term
``OAI21x1``        1      The same, in the other polarity
``TIELOx1``        1      Ties every input of the module low
=================  =====  ======================================================

The mix follows the faults that a design of this kind is likely to show late: a wrong
compare or enable in the control logic, a register stage too few in a pipeline, and a
slow or hold-short net. The datapaths (the SipHash rounds, the table's refill and charge,
the delay line) are too wide for a fix of a few gates.

Each module's flops are scan flops on the clock of its region and join that domain's
chains, so that a fix which uses one keeps full scan and a clock from the tree. Their
data input is tied low and their output drives the next scan input. Every other input is
tied to the module's own tie cell, and the other outputs are left open. Every spare
instance is named ``spare_MODULE_CELL``, where the cell's name is unique in its module
(``nand2a``, ``nand2b``).

=================  =======  ===========================================  =====  ==========
Level              Modules  Grid                                         Cells  Share
=================  =======  ===========================================  =====  ==========
``qpv_lane``       28       7 by 4 over the core, 15.4 x 17.5 um pitch   392    1.29%
``qpv_budget``     28       3 rows of 8 between the macro rows, 2 in     392    1.44%
                            each pin opening
``pepino_qpv``     25       2 rows of 6 in the spine, 2 rows of 4 in     350    1.72%
                            the egress region, 1 east of the delay line
                            1 in each channel between lanes, 2 in the
                            channel beside the egress region
=================  =======  ===========================================  =====  ==========

The share is of the level's placed logic cells. In the partitions all flops are on
``clk``. In the top the module nearest the mean place of the ``ring_clk`` registers
after the first global placement, which stands beside the ring node, takes ``ring_clk``,
and all others ``clk``. The top's modules in the plain channels stand at the height of the
port buffers and repeaters there. ``make spare-cells`` reads each level's final DEF and
reports the count and area by type and the worst straight-line distance between the
centres of any logic cell and the nearest spare of each type, and fails above 30 um.
Along routing the egress region's corners lie up to about 36 um from a module. The check
counts flops by type and not by clock, so a fix in the ring domain away from the ring
node takes a ``ring_clk`` flop from the module beside it. A tie cell drives the 25 inputs of
its module, and neither its Liberty view nor the constraints set a fanout limit.

How each stage keeps them
-------------------------

#. The floorplan creates the modules after the scan swap, before any other cell is
   placed, and fixes them on their grid. Their gates, tie cells and tie nets are set
   ``dont_touch``, so repair neither sizes, removes nor splits them.
#. In the top, placement moves one module's flops to ``ring_clk`` after the first global
   placement. The chain stitch that follows gives every spare flop its scan enable and
   scan input like any other scan flop, in a chain of its own clock.
#. The clock tree takes the spare flops as sinks. The tree builder refuses a sink under
   ``dont_touch``, so the flops are set ``dont_touch`` only after the tree is built and
   the chains are stitched again along it.
#. Routing and the ECO stage place fill around the fixed modules. The modules stay in the
   final DEF and in the netlists that sign-off, LVS and the hand-off read, and pass
   sign-off like any other cell.

Metal-only fixes
----------------

A fix after the base layers are made changes only the signal wiring outside the cells.
Cells and their places, the taps and fill, everything below M1, the cells' own shapes and
the power grids stay. The fix is a script on the released routed database, with the RTL
change as a patch in ``eco/`` that make applies to a copy under ``build/eco/src``. The
committed RTL, testbench, model and layout scripts stay as released, so make still rebuilds
the base.

A fix runs in one router session on the base's ``eco.odb``, as follows:

#. Check that every net the fix taps is driven by the cell it was drawn on, and stop if
   not, because a rebuild with other net names would wire the wrong signal.
#. Lift ``dont_touch`` from the spares and their tie nets for the edit and set it again
   after it, because the database refuses to disconnect a pin under ``dont_touch``.
#. Disconnect each used spare input from its tie net and each register input that the fix
   drives anew from its old net, and connect both to the nets of the fix. A spare flop keeps
   its clock, scan enable and scan input, so only its data input and its ``QN`` change.
#. Destroy the wiring of each net that lost a pin. A net that only gained pins keeps its
   wiring.
#. Make every other routed net special for the routing, with its shapes copied as special
   boxes, because the router moves sound wires of other nets to make way. After routing,
   the copies are removed, the nets are plain again, and the script compares each one's
   shapes with those it had.
#. Route globally and in detail on M2 to M5, with antennas cured by metal bridges alone so
   that no diode is added, and check the wiring.

Only nets that lie on M5 and below are tapped, because the router lays a tapped net anew
where its new branch joins, and a tapped net on M6 or M7 would change those masks. The
fix has its own sign-off configuration with the same limits, a ``[frozen]`` table whose
start is the released final DEF, and goals of no cell added, removed, resized or moved and
a bound on the nets rerouted.

=============================  ===========================================
Kind of fix                    Spares used
=============================  ===========================================
Wrong or missing condition     ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
                               ``OAI21x1``, ``INVx2``
Wrong selection of two values  ``AO22x1`` with an ``INVx2`` on the select
Bit compare or parity          ``XOR2x1``
Missing register stage         ``SDFHx1``
Slow or hold-short net         ``BUFx4``
=============================  ===========================================

Malformed drop (release 1.3)
----------------------------

Release 1.3 adds the register ``CONTROL`` (0x3A) and the drop of Malformed packets under
its bit 0, as a metal-only fix of the top on release 1.2. The partitions do not change.
The change uses 21 spare gates and 2 spare flops in four spine modules:

=============  ============  ======================================================
Module         Clock         Use
=============  ============  ======================================================
``spine14``    ``ring_clk``  The shadow of ``CONTROL`` (``flop0``), the decode of 0x3A
                             from the address decodes of the ring node, its write,
                             the new set of the uncommitted flag, and the buffer
                             that carries the shadow to the two far modules
``spine13``    ``clk``       The read of ``CONTROL`` into the ring node's data word,
                             gates only
``spine04``    ``clk``       The core copy (``flop0``), loaded with every other core
                             copy at a commit and cleared by the core reset
``spine05``    ``clk``       The drop: the input of the first alignment register, which
                             stands 45 um east in the egress region, and the passed
                             counter's strobe, beside the verdict registers at the
                             spine's east end
=============  ============  ======================================================

The shadow crosses to the core copy as the other shadows do: it is held while the commit
request is high, and the copy takes it only under the load of all core copies. The drop
reads the core copy in the cycle in which the verdict register holds the packet, a few
cycles before its start beat leaves, which lies inside the commit window. The decode, the
write and the read use nets of the ring node and the commit logic, and the drop uses the
verdict's reason and the Malformed flag. Each register takes its new input through one or
two gates and the change adds no pipeline stage, so latency stays 34 cycles.

Speed grade at 1.25 GHz
=======================

Release 1.4 runs the functional clock at 0.8 ns, so that the block runs on the clock of
the line card's MAC and forwarding block. Everything else in the specification holds:
latency, line rate, starting utilizations, channels, layers, the Vt mix, IR drop and the
sensor. The port delays stay absolute times, because the wires to the MAC and across the
channel do not get faster: 400 ps on ``pkt_in_*``, 450 ps on ``pkt_out_*`` and 5 ns on
the ring. ``ring_clk`` and the shift clock stay at 10 ns, so a ring cycle is 12.5 core
cycles. The SDC of each level, the design files and a goal on the period in each level's
sign-off configuration carry the 0.8 ns. The specification's limit of 1.0 ns is the
longest period allowed, which 0.8 ns meets.

The ring logic runs on ``ring_clk`` and meets the core only through synchronizers and the
handshakes that they qualify, so the new ratio changes no logic. What the ring sees is stated
in ``ring_clk`` cycles, and what the core sees in ``clk`` cycles. The reference model counts
every ring delay in ring cycles and converts it at the ratio of the periods, so the case files
hold at 0.8 ns and at 1.0 ns. Only ``TICK_CYCLES`` counts core cycles among the registers,
so software writes it 1.25 times larger to keep ticks, rates and token lifetimes in real
time (integration notes).

Cycle budget
------------

A register-to-register path inside a level at SS has this budget. The figures are those
of the first placement at 0.8 ns, where a scan flop ``SDFHx1`` in LVT drove 76 to 87 ps to
its ``QN`` and took 41 ps of setup, both with the 5% derate.

=================================================  ========  ===========  ===========
Item                                               Register  Macro read   Macro write
=================================================  ========  ===========  ===========
Period                                             800 ps    800 ps       800 ps
Setup uncertainty                                  -30 ps    -30 ps       -30 ps
Launch: clock to ``QN``, or the macro's read       -85 ps    -240 ps      -85 ps
with its 10% derate for a typical-only view
Capture: setup of ``SDFH``, or the macro's 50 ps   -40 ps    -40 ps       -55 ps
with its derate
Skew between launch and capture in one level       -20 ps    -20 ps       -20 ps
Logic and wire, with the 5% derate                 625 ps    470 ps       610 ps
=================================================  ========  ===========  ===========

At 1.0 ns the same paths had 825, 670 and 810 ps. The clock tree's own delay is not in
the budget, because launch and capture sit on one tree, but its spread is: the 20 ps of
skew is what the trees of release 1.3 gave inside a level. A path across the top pays
the top wire as well. A partition port is registered at the partition's edge and faces
a top register, so the 220 ps input budget (top clock to ``QN`` 110 ps, 120 um of buffered
top wire 90 ps, skew between the levels 20 ps) leaves 550 ps inside the partition, and the
150 ps output budget leaves the top its wire, its capture register's setup and the skew.
Each of these numbers is the same absolute time as at 1.0 GHz, and only what is left for
the logic shrinks.

Paths changed for 0.8 ns
------------------------

Synthesis of the release 1.3 RTL at 0.8 ns missed by 171.5 ps in the lane and 112.2 ps in
the budget partition, with RVT and LVT cells, and the top met within 16 ps. The first
placement of that RTL missed by 96.7 ps in the lane (SipHash units, the result stage and
the field extractor) and 86.1 ps in the budget partition (lookup, engine, macro inputs and
the entry count output). Each path below was fixed in the RTL. The latency stays 34
cycles, every level keeps its stages, and the one-cycle charge stays one cycle.

==========================  ===================================================  ================
Path                        Change                                               Synthesis slack
==========================  ===================================================  ================
Round unit's state gate     The gate opens on the load of any Initial or         -171.5 to -6.1 ps
enable (lane)               short-header packet, both from registers, not on     (whole lane)
                            the token decode's run bit. A state loaded without
                            a run is never read.
Fold into the tag compare   The last round's fold is split into the ``v2`` sum   +10.5 to +4.1 ps
(lane)                      and the rest. Both halves are registered in the
                            result stage at the edge that ends the last round
                            and XORed there a cycle later, so a reload of the
                            unit on that edge cannot reach them. Each unit
                            keeps six copies of its last-round bit.
Token field position        The position comes from the UDP header's 8-byte      -0.9 to +4.0 ps
(lane, cycle 6)             row shifted by a 6-bit sum of both connection ID
                            lengths' low bits, not a 10-bit add and a decode.
IPv6 extension walk         Both Ethernet header lengths are walked side by      +5.8 to +10.1 ps
(lane, cycles 3 to 5)       side, and the VLAN tag bit picks the result.
Message stage (lane,        Token ends are compared while the field bytes are    +12.0 to +23.4 ps
cycle 7)                    picked, and each varint size is judged apart.
SipRound (lane)             The four 64-bit sums are Sklansky carry trees, with  -39.5 to -4.7 ps
                            each word's carries taken in its last XOR.           at a 0.74 ns trial
Reset into the stash and    Only the occupied flags take the reset, and the      -69.9 to +72.5 ps
engine words (budget)       table clear writes zeros from the engine's data.
Hash to the read address    The first hash round moves ahead of the request      -50.6 to -0.3 ps
(budget, cycle 27)          input register, which holds the 64-bit folded word.
Macro data to the at-cap    Each row image slot's source is chosen one cycle     -81.6 to -38.8 ps
sums (budget, cycle 28)     ahead, one-hot, and the last carry-save level moves
                            to cycle 29.
Engine's stash pick         The engine reads the stash by registers alone, and   -106.5 to -16.6 ps
(budget)                    each stash entry keeps its own partner bucket.
==========================  ===================================================  ================

Synthesis meets its own layout estimate to the picosecond and spends what is left on area,
so the slack of a single change reads small. Synthesis therefore sees 40 ps more setup
uncertainty than the SDC gives. A lane synthesized without it routed at -2.9 ps, and with
it at +8.9 ps. The budget request input now feeds one hash round ahead of its register,
which the input budget of 220 ps covers with about 200 ps to spare.

Outlines at 0.8 ns
------------------

Each partition is sized again at its starting utilization from the grade's netlist, by the
floorplan scripts' method, and the top's outline follows from them. The sections above give
release 1.2's outlines, which releases 1.2 and 1.3 share.

==============  ======================  ======================  ==============
Level           Release 1.3             Release 1.4             Die area goal
==============  ======================  ======================  ==============
``qpv_lane``    110.268 x 72.090 um     110.538 x 72.360 um     8,030 um2
                (7,949.2 um2)           (7,998.5 um2)
``qpv_budget``  148.014 x 96.120 um     152.496 x 98.820 um     15,130 um2
                (14,227.1 um2)          (15,069.7 um2)
``pepino_qpv``  396.670 x 196.500 um    401.692 x 196.040 um    81,950 um2
                (77,945.7 um2)          (78,747.7 um2)
==============  ======================  ======================  ==============

With RVT and LVT only, the lane's cell area grew 10.9% at synthesis (3,977.0 to 4,412.2
um2) and its die of 8,744.5 um2 missed the goal. With SLVT (see `Threshold voltages`_) its
cells take 3,986.8 um2 and the die 7,998.5 um2. The top keeps seven rows of bumps at 196.04
um, within the 420 x 210 um pitch, with a spine of 47 um and a trunk opening of 20.54 um.
The placer aligns each partition's pins with the tracks, so the floorplan script moves the
east lanes west until each channel between lane columns is at most 11.95 um (11.862 um).

Threshold voltages
------------------

The budget partition and the top are synthesized with RVT and LVT cells only, and the top's
layout repair may not pick SLVT cells. The budget partition is synthesized at the tool's
highest effort, which keeps it inside its die goal, and its repair may use SLVT: with repair
held to RVT and LVT the refill path behind the table read routed 10.4 ps short of the clock.
Repair then puts about a quarter of its cells in SLVT, under the specification's 35%. The lane at 0.8 ns needs SLVT for its footprint rather than
its timing. Synthesized with RVT and LVT, its cells grew 10.9% and its die missed its goal of
8,030 um2 at 8,744.5 um2. SLVT cells are faster at the same size, so the lane is synthesized
with all three flavors at the tool's highest effort, and its repair may resize a cell within
SLVT. Barred from SLVT, repair swapped every SLVT cell that it resized for a larger RVT or LVT
one, and the same netlist routed 18.9 ps slower at 2.7 points more utilization. The lane's
SLVT share is 18.4% after synthesis and 27.9% after routing, under the specification's 35%,
at the cost of leakage. The layout check reports the share of RVT, LVT and SLVT cells at every
level from its final DEF and fails above 35% (``make check-top``), and CI shows it failing on
a placed lane with four cells in ten swapped to SLVT (``make vt-mix-bad``).

Clock trees at 0.8 ns
---------------------

Each level keeps its tree of release 1.3. Two effects grow at 0.8 ns.

A clock gate sits high in its tree, so its clock arrives 100 to 150 ps before that of the
registers that launch its enable, and the gate's own setup is about 70 ps. At synthesis,
with ideal clocks, such a path looks like any other. At the base RTL's first clock tree
at 0.8 ns the worst path of the lane ended at a round unit's state gate (-167 ps), and the
budget partition had eight of its eleven worst groups at gate enables (stash words,
macro ports, engine buffers). Every gate enable is therefore driven from registers or from
one level of logic behind them, and is judged at the clock tree stage, not at synthesis.

Sign-off holds the registers on port paths within 5% of the period of the tree's mean
arrival, 40 ps at 0.8 ns against 50 ps before. The ingress registers stand at the west end
of the top's tree and the egress registers at its east end, and the first tree at 0.8 ns
clocked them up to 38.5 ps after the mean. After the tree is built, the top's clock tree
stage moves the leaf buffer of every port register that is more than 15 ps late one stage
up, beside its parent, which clocks it one buffer delay (about 45 ps) earlier. On that
first top, 22 leaf buffers moved and the port registers came within -12.8 to +23.6 ps of
the mean at SS. A register that is clocked earlier gives that time to the path it
launches and takes it from the path it captures, and both kinds had it to spare.

Power grid at 0.8 ns
--------------------

Dynamic power rises with the clock, and the delay line stood at 1.348% of drop at 1.0 GHz
against the top's share of 1.5%. At 0.8 ns each delay-line macro draws 8.9 mW (6.9 mW of
Liberty power and the specification's 2 mW), 18% more than at 1.0 ns, and on the release 1.3
grid the top dropped 1.611% on ``VDD`` and 1.590% on ``VSS`` at the delay line (trial run
grid-ir-before, ``signoff run --only power,ir``). To come back near 1.2% the resistance from
the mesh to the macros' M4 supply bars had to fall by about 1.35 times. Denser M6 or M7 alone
each gained about 1 mV of the 11.3 mV. Wider M5 gained most, because every crossing of a
supply bar then carries more cuts. The delay line's own grid therefore has M5 straps of
0.408 um (0.12 um before), and M6 and M7 straps at their widest 0.544 um on a 1.35 um pitch
(2.7 um before). The widest M5, 0.504 um, gained 0.2 mV more and would come within 0.17 um of
the pins. The bump array, the mesh, the cut pitches and the sensor window stay as they were.
The trial run grid-ir-after then gave 1.123% on ``VDD`` and 1.218% on ``VSS``.

Every M1 and M2 rail must reach a via to the straps within half the strap pitch of each of
its ends, plus half a strap (0.06 um), because an end fed from one side drops more at its
tip than the middle of any span between two vias. ``make rail-ends`` measures every rail of
every level's final DEF and fails a longer end or a clock buffer standing on one. The budget
partition's 130 ``VSS`` rails that began 2.622 um west of their first via came from the M5
offset: the ``VSS`` strap at 52.680 um stood 18 nm short of the rails' ends at 52.758 um.
The grid script now takes the offset from the rows, the one on the M5 half-track grid that
leaves the shortest end over every row segment (0.972 um), and the top adds an M5 pair just
inside every row end that its 5.4 um pitch misses by more than half a pitch. The lane's core
grew to 113.508 um at 0.8 ns, which left 5.016 um of rail past the last via at its east edge,
and the lane adds the same pair there.

==============  =============================  =============================
Level           Longest rail end, release 1.3  Longest rail end, release 1.4
==============  =============================  =============================
``qpv_lane``    0.780 um, no clock buffer      5.016 um, 9 clock buffers;
                                               0.492 um, none, with the pair
``qpv_budget``  2.622 um, 7 clock buffers      1.020 um, none
``pepino_qpv``  4.596 um, 15 clock buffers     2.292 um, none
==============  =============================  =============================

The release 1.4 figures come from the clean run of 2dd5648, and the lane's last one from the
trial lane-grid14 of its grid with the east pair.

Verification
============

The reference model and the self-checking top-level testbench are written from
"pepino-qpv interface" independently of the RTL. The testbench runs the whole
design and serves every level. Its runs are:

==================  ============================================================
Run                 Content
==================  ============================================================
``workload``        Sustained traffic of mixed sizes, line rate and activity
``minsize``         64-byte frames, one start every cycle, and stash moves held back
                    in an aging pass after the stash step ran early
``key_rotation``    Key changes by commit, both key phases, and a flood of both lower
                    banks that leaves one free cycle in 48
``reset_core``      Core reset alone in traffic, access right after it, and a flood
                    that leaves one free cycle in 48 with sources in the flooded banks
``reset_ring``      Ring reset alone in traffic, access right after it, a flood
                    that begins during a pass, and a full stash whose one busy
                    source drops its own entry's refresh
``charges``         Charges to one address at distances 1 to 4 across ticks, a bank
                    that the sweep resumes after a flood, steps held at their write
                    by reads of their row or by writes of one word's macro, and the
                    turn after a pass ended by the stash step
``table_fill``      More than 2,048 sources, kick-out and stash overflow, sweep
                    steps that give way, and a flood of one bank in each way in
                    every cycle
``idle_wrap``       A source idle past the timestamp wrap, a seed commit
``protocols``       Fragments, extension headers, VLAN, QUIC classes
``malformed``       Truncated headers and headers past the window, and the pass-over at
                    the first wait after 3,584 ticks
``ring_config``     Every register, counters, commit in traffic, and a flood that
                    leaves one free cycle in 200 with sources in the other banks
``flood``           One source sending every cycle past a timestamp wrap
==================  ============================================================

Nine flood cases in tests/cases/floods, run by ``make bench-floods``, hold the sweep to
exact ages under the floods that the interface covers, each with probes 5,000 to 11,000
ticks after their sources' charges: ``floods_no_room`` and ``no_room_repeats`` (a source
that finds no room sends every 4 cycles), ``floods_stash_moves`` and ``flood_stash_moves``
(stash entries bound for two flooded banks that are free in one cycle in 48),
``floods_slot_writes``, ``floods_slot_writes_half``, ``floods_slot3_writes`` and
``flood_slot_writes`` (charges write one slot's macro of a flooded bank) and
``aging_parity`` (a bank whose round spans a pass of each parity). They stay outside the
sign-off bench, which takes at most 12 runs. Three listed misses in tests/cases/misses show
cases that the design fails, run by ``make bench-misses``: ``flood_held`` (a source whose
buckets both lie in the banks that a flood reads in every cycle is refilled for its age
modulo 4,096 ticks after 5,000 ticks), ``stash_gap`` (two stash visits 4,326 ticks apart,
the first early in a flooded pass and the second last in the next one) and
``victim_stamp`` (a victim moved to the stash with its stamp from before the step that had
just written it).

Each run prints the port-to-port latency and its spread, and the workload run the line
rate. The targets are 100% line rate, at most 38 cycles and a spread of 0. The
project's own scripts also cover the scan shift, the four-state reset check, flat
timing across both levels and the floorplan targets (utilization, channel width, Vt
mix, sensor placement and halo, pin sides, macro orientation and chains).
