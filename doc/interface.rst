=========================
pepino-qpv interface
=========================

pepino-qpv sits in the packet path of one 400G port. Every beat that enters on the
west edge leaves on the east edge exactly 34 clock cycles later with the same contents.
For each packet the block decides whether to forward it or to drop it, and it drops a
packet by holding ``pkt_out_valid`` low on all of its beats. The decision comes from
the packet's headers, a SipHash-2-4 tag check where the packet carries a tag, and a
byte budget kept per source address. You configure the block and read its counters
over a 16-bit register ring on its own clock.


Top-level ports
===============

All packet ports are timed on ``clk`` and all ring ports on ``ring_clk``. The two clocks
are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 12 10 38

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - west
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - Ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     -
     - north
     - Ring reset, active low, asserted asynchronously
   * - ``pkt_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - Beat present
   * - ``pkt_in_sop``
     - in
     - 1
     - ``clk``
     - west
     - Start beat of a packet
   * - ``pkt_in_eop``
     - in
     - 1
     - ``clk``
     - west
     - End beat of a packet
   * - ``pkt_in_empty``
     - in
     - 6
     - ``clk``
     - west
     - Unused bytes at the end of the end beat
   * - ``pkt_in_meta``
     - in
     - 8
     - ``clk``
     - west
     - Metadata, passed through unchanged
   * - ``pkt_in_data``
     - in
     - 512
     - ``clk``
     - west
     - Beat data
   * - ``pkt_out_valid``, ``pkt_out_sop``, ``pkt_out_eop``
     - out
     - 1 each
     - ``clk``
     - east
     - As the inputs, 34 cycles later, with valid held low for dropped packets
   * - ``pkt_out_empty``, ``pkt_out_meta``, ``pkt_out_data``
     - out
     - 6, 8, 512
     - ``clk``
     - east
     - As the inputs, 34 cycles later
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - north
     - Ring word present
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - north
     - Ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - north
     - Ring word present, to the next node
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - north
     - Ring word, to the next node
   * - ``sensor_alarm``
     - out
     - 1
     - none
     - north
     - Sensor alarm, active high, from the sensor through a buffer only
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - Scan shift enable, 0 in function mode
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - Test mode, 0 in function mode
   * - ``scan_in``
     - in
     - 36
     -
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 36
     -
     - west
     - Scan chain outputs, tied low in RTL and connected when the chains are stitched

The supplies are ``VDD`` and ``VSS`` for the core and ``VDD_SNS`` and ``VSS_SNS`` for the
sensor. The scan chains are assigned to the levels as follows. This assignment holds
until the first synthesis fixes the final counts.

====================  ===========================
``scan_in/out`` bits  Chains of
====================  ===========================
5:0                   ``u_lane0``
11:6                  ``u_lane1``
17:12                 ``u_lane2``
23:18                 ``u_lane3``
27:24                 ``u_budget``
34:28                 top, ``clk`` domain
35                    top, ``ring_clk`` domain
====================  ===========================


Packet stream
=============

The bus carries one beat per cycle with no backpressure. Byte 0 of a beat is
``data[511:504]`` and is the first byte on the wire. Byte 63 is ``data[7:0]``. On the end
beat, ``empty`` gives the number of unused bytes at the end, so bytes ``64 - empty`` to 63
are unused. ``empty`` counts only on a beat with ``eop`` set. A packet runs from a valid
beat with ``sop`` set to the next valid beat with ``eop`` set. A one-beat packet has both
set on the same beat.

You must present at most one start beat per cycle, which the bus width already
guarantees. Cycles with ``valid`` low may fall between the beats of a packet, and they
leave as they came. How many of them the lane waits for among a packet's first three
beats is given in `Classification`_. A valid beat with ``sop`` low outside any packet
passes through unchanged and has no verdict. A start beat inside a packet starts a new
packet, and the earlier packet is taken to end on the valid beat before it, which then
counts all 64 bytes.

Egress
------

A beat that sits in the ingress port register in cycle *t* sits in the egress port
register in cycle *t* + 34, with the same ``sop``, ``eop``, ``empty``, ``meta`` and
``data``. This holds for every beat, whatever its packet's class or verdict.
``pkt_out_valid`` equals the entering ``valid`` with two exceptions:

* It is low on every beat of a dropped packet, from its start beat to its end beat.
* It is low on every beat of a packet discarded at a core reset (see `Resets`_).

The other outputs of a beat with valid forced low still carry the delayed values.

Packet timing
-------------

Cycle 0 is the cycle in which a packet's start beat sits in the ingress port register.
The lane's stages run *g* cycles later for a packet whose window waited *g* cycles for
its beats (0 to 3, see `Classification`_). The top holds each lane's result until
cycle 25, so every packet meets the budget partition, the verdict and the egress in the
same cycles.

=============  =========  ==========================================================
Cycle          Level      Stage
=============  =========  ==========================================================
0              top        Ingress port register
1              top        Dispatch register (lane number, take strobe, ready gate)
2              top        Trunk registers, one for lanes 0 and 2 and one for lanes 1
                          and 3, drive ``lane_in_*``
3-8            lane       Lane input register holds beats 0, 1 and 2 (cycles 3 to 5
                          when ``valid`` stays high)
6+g to 7+g     lane       Field extraction
8+g to 19+g    lane       SipHash, one SipRound a cycle
20+g           lane       Finalization, tag compare and token age
21+g           lane       Lane result register, drives ``lane_res_*``
22+g to 25     top        Result capture register of each lane
26             top        Budget request register, drives ``bud_req_*``
27             budget     Request input register, address hash
28             budget     Table read
29             budget     Fingerprint compare and row patch
30             budget     Refill
31             budget     Charge and write-back decision
32             budget     Reply register, drives ``bud_rsp_*``
33             top        Verdict register
34             top        Egress port register
=============  =========  ==========================================================

The lane's own latency, from its input register to its result register, is 18 + *g*
cycles. The budget partition's own latency, from its request input register to its reply
register, is 5 cycles.

Time base
---------

The block keeps a 32-bit time base ``now`` in ticks. A tick occurs every ``TICK_CYCLES``
cycles of ``clk``. A core reset sets ``now`` to 0. With cycle *z* as the first core cycle
after a core reset (see `Reset timing`_), ``now`` equals floor(*n* / ``TICK_CYCLES``) in
cycle *z* + *n*, as long as ``TICK_CYCLES`` has not changed since the reset. The divider
counts from 0 to ``TICK_CYCLES`` - 1 and ``now`` advances when it wraps. A new value
of ``TICK_CYCLES`` from a commit applies from the next count after a wrap. ``now``
wraps modulo 2\ :sup:`32`.

For a packet whose start beat is in the ingress port register in cycle *t*:

* The token age is computed with ``now`` as held in cycle *t* + 20 + *g*.
* The budget refill and the stored timestamp use ``now`` as held in cycle *t* + 29.


Classification
==============

A lane reads at most the first three beats of a packet (bytes 0 to 191), called the
window. The window takes the packet's valid beats as they arrive, so up to three cycles
with ``valid`` low may fall among the first three beats. It closes at its third beat, at
the packet's end beat, at the next valid start beat or at the fourth cycle with ``valid``
low, whichever comes first. Beats after that are outside the window. The number of
cycles with ``valid`` low that the lane input register sees while the window is open, at
most 3, is called *g*. The window has taken its last beat by cycle 5 + *g*.

Each header that the classification reads must end inside the bytes that the window took.
When one does not, the packet is class Malformed and the classification stops there.
This comes before every rule below, also where the header's own fields (an IPv4 version,
IHL or protocol, or an IPv6 next header) would give class Other.

Headers
-------

Ethernet
   Destination (6 bytes), source (6 bytes) and the EtherType at byte 12. One 802.1Q
   tag (EtherType 0x8100) is skipped, with 4 bytes. EtherType 0x0800 is IPv4 and 0x86DD
   is IPv6. Any other EtherType, including a second tag, gives class Other.

IPv4
   The version must be 4 and IHL at least 5, otherwise the packet is class Other and its
   IPv4 header is taken as 20 bytes long. Options are skipped using IHL. A nonzero
   fragment offset makes the packet a later fragment, and its UDP header is not read.
   Otherwise the protocol must be 17 (UDP), and any other value gives class Other. A
   first fragment (offset 0 with MF set) is classified by its UDP header. The charged
   length is the total length, and the source address is mapped to IPv6 as
   ``::ffff:a.b.c.d``.

IPv6
   The version must be 6, otherwise the packet is class Other and its IPv6 header is
   taken as 40 bytes long. The next-header chain skips hop-by-hop (0), routing (43) and
   destination options (60) headers, each (``hdr_ext_len`` + 1) * 8 bytes long, and
   fragment headers (44, 8 bytes). A fragment header with a nonzero offset ends the chain
   and makes the packet a later fragment. At most four extension headers are skipped,
   and a fifth makes the packet Malformed. A final next header of 17 is UDP, and any
   other value gives class Other. The charged length is the payload length plus 40,
   saturated at 65,535.

UDP
   Source port, destination port, length and checksum (8 bytes). Only the ports are
   used. The QUIC header follows.

QUIC long header
   Byte 0, version (4 bytes), DCID length (1 byte), DCID, SCID length (1 byte), SCID,
   and for an Initial packet the token length (a QUIC variable-length integer of 1, 2,
   4 or 8 bytes) and the token. An Initial packet needs byte 0 to the end of the token
   length, and with a token length of 14 also the token. A DCID or SCID length above 20
   makes an Initial packet Malformed. Any other long header needs only byte 0.

QUIC short header
   Byte 0 (bit 7 clear) and a DCID of ``NONCE_LEN`` + 9 bytes. The packet needs byte 0
   and the whole DCID.

Classes
-------

The first rule that matches gives the class, so the order below is the priority.

#. A later fragment (IPv4 or IPv6 with a nonzero offset) is class Later fragment,
   whatever its protocol or the next header of its fragment header.
#. A UDP destination port equal to a nonzero entry of the server port list selects
   QUIC. Byte 0 bit 7 set with type bits 5:4 equal to 00 is an Initial packet, which is
   class Initial without token when its token length is 0 and class Initial with token
   otherwise. Byte 0 bit 7 set with any other type is class Other long header. Byte 0
   bit 7 clear is class Short header.
#. A UDP source port equal to a nonzero entry of the reflection port list is class
   Reflection.
#. Anything else is class Other, including non-UDP and non-IP packets.

A packet whose destination port is a server port and whose source port is a reflection
port therefore takes its QUIC class.

====  =====================  ================
Code  Class                  Name in RTL
====  =====================  ================
0     Other                  OTHER
1     Initial with token     INITIAL_TOKEN
2     Initial without token  INITIAL_NO_TOKEN
3     Short header           SHORT
4     Other long header      OTHER_LONG
5     Reflection             REFLECTION
6     Later fragment         LATER_FRAG
7     Malformed              MALFORMED
====  =====================  ================


Tag checks
==========

Both checks compute SipHash-2-4 as defined in "SipHash: a fast short-input PRF" by
Aumasson and Bernstein, over a 24-byte message. Message word *i* is bytes 8\ *i* to
8\ *i* + 7 read little-endian, and the final word is 0x18 shifted left by 56. Key slot
0 is ``KEY0`` and key slot 1 is ``KEY1`` (see `Register map`_). Key byte *i* is
``key[8i+7:8i]``, so k0 is ``key[63:0]`` and k1 is ``key[127:64]``. A key phase bit in the packet selects
slot 0 when clear and slot 1 when set. The 64-bit output is carried in the packet
little-endian, with its first byte equal to ``out[7:0]``.

Retry token
-----------

A token is exactly 14 bytes long. Any other nonzero token length fails the tag check.

=====  =============================================================
Byte   Content
=====  =============================================================
0      Format. Bit 7 is the key phase, bits 6:0 are free.
1      Version, free
2-5    Issue time in ticks, 32 bits, big-endian
6-13   Tag, little-endian
=====  =============================================================

The token message is, in order: the client source address (16 bytes, IPv6 or IPv4
mapped, most significant byte first), the client UDP source port (2 bytes,
big-endian), the token bytes 2 to 5, and the token bytes 0 and 1.

The token passes when the tag is equal and the age, (``now`` - issue time) modulo
2\ :sup:`32`, is at most ``LIFETIME``. The tag is checked first. A token whose tag fails
has check result 1 (tag failed), and a token whose tag passes but whose age fails has
check result 2 (too old).

Short-header connection ID
--------------------------

========================================  ===================================
DCID byte                                 Content
========================================  ===================================
0                                         Bit 7 is the key phase, bits 6:0 free
1 to ``NONCE_LEN``                        Nonce
``NONCE_LEN`` + 1 to ``NONCE_LEN`` + 8    Tag, little-endian
========================================  ===================================

The CID message is the nonce followed by zero bytes up to 24 bytes. A tag mismatch has
check result 1.


Verdicts
========

The top combines the lane's check result with the budget partition's reply. A packet
that fails its lane check makes no budget request and leaves the table untouched.

.. list-table::
   :header-rows: 1
   :widths: 20 14 30 36

   * - Class
     - Lane check
     - Budget request, made only if the check passed
     - Dropped when
   * - Initial with token
     - tag, then age
     - insert, set validated
     - check fails, over budget, no room
   * - Initial without token
     - none
     - insert
     - over budget, no room
   * - Short header
     - tag
     - need validated
     - check fails, absent or not validated, over budget
   * - Other long header
     - none
     - need validated
     - absent or not validated, over budget
   * - Reflection
     - none
     - insert
     - over budget, no room
   * - Later fragment
     - none
     - no flags (charge if present)
     - over budget
   * - Other
     - none
     - no request
     - never
   * - Malformed
     - none
     - no request
     - never, or always while ``DROP_MALFORMED`` is set (from release 1.3)

From release 1.3, a packet of class Malformed is dropped while the core copy of
``DROP_MALFORMED`` (``CONTROL[0]``, see `Register map`_) is set. It leaves with valid low
on every beat, from its start beat to its end beat, and it still makes no budget request.
With the bit clear, which is its reset value, every verdict is that of release 1.2.

Only an Initial with token whose check passed sets an entry's validated flag. The flag
is set whether or not that packet is over budget.

Counters
--------

The top keeps eight 32-bit counters. They saturate at all ones and only a core reset
clears them. Every accepted packet adds one to exactly one of counters 1 to 6, unless it
is a Malformed packet dropped because ``DROP_MALFORMED`` is set, and a Malformed packet
also adds one to counter 7.

That exception is present from release 1.3. Such a packet adds one to counters 0 and 7
and to none of counters 1 to 6, since counter 1 counts only packets that leave with valid
kept. With the bit clear, the counters count as in release 1.2.

===  ===============  ==========================================================
No.  Name             Counts
===  ===============  ==========================================================
0    packets          Start beats accepted while ready was high
1    passed           Accepted packets that leave with valid kept
2    tag failed       Packets dropped because the tag check failed
3    too old          Packets dropped because the token age check failed
4    over budget      Packets dropped with budget reason 1
5    no room          Packets dropped with budget reason 2
6    not validated    Packets dropped with budget reason 3
7    malformed        Packets of class Malformed, whether forwarded or dropped
===  ===============  ==========================================================


Budget table
============

The budget partition keeps one entry per source address in a two-way cuckoo table of
2,048 slots and an eight-entry stash. An entry holds a budget *B* in bytes, a 12-bit
timestamp *ts* in ticks, a validated flag, a 2-bit idle count and a fingerprint of the
address. The address itself is not stored.

Request rules
-------------

Each request first refills the entry it finds. With ``age`` = (``now`` - *ts*) modulo
4096, the refilled budget is *B'* = min(*B* + ``RATE`` * ``age``, ``CAP``). The request
then acts as follows, where *L* is the charged length.

.. list-table::
   :header-rows: 1
   :widths: 30 32 38

   * - Case
     - Reply
     - Entry afterwards
   * - Present, needs validated, not validated
     - not validated (3)
     - *B'*, *ts* = ``now``, rest unchanged
   * - Present, otherwise, *B'* >= *L*
     - pass (0)
     - *B'* - *L*, *ts* = ``now``, validated set if requested, idle count 0
   * - Present, otherwise, *B'* < *L*
     - over budget (1)
     - *B'*, *ts* = ``now``, validated set if requested, idle count 0
   * - Absent, needs validated
     - not validated (3)
     - nothing stored
   * - Absent, insert, place found
     - as for a present entry
     - new entry with *B* = ``CAP``, *ts* = ``now``, validated as requested, idle count
       0, then charged as a present entry
   * - Absent, insert, no place
     - no room (2)
     - nothing stored
   * - Absent, no flags
     - pass (0)
     - nothing stored

An inserted packet longer than ``CAP`` is over budget, and its new entry stays with
*B* = ``CAP``.

An insert looks for a place in this order:

#. The first free slot of bucket *a* (slots 0 to 3), then of bucket *b*.
#. The first entry in bucket *a*, then in bucket *b*, that is not validated and whose
   refilled budget equals ``CAP``. That entry is removed from the table.
#. A victim slot in bucket *a*, chosen by a 2-bit counter that starts at 0 after a core
   reset and advances on each use. The victim moves to a free stash entry in the same
   cycle. If the stash is full there is no place.

Address hash
------------

The address maps to bucket *a* in way A, a fingerprint *f* that is never 0, and
bucket *b* in way B. The hash is keyed by the seed that the budget partition latched at
its last table clear. The seed is spread over 128 bits and XORed onto the address, and
two rounds of a nonlinear mix, each followed by a fold, reduce it to a 39-bit digest.
``rotl(v, n)`` rotates a word of the stated width left by *n* bits.

::

   key    = {seed, seed ^ 0x85ebca6b, seed[15:0], seed[31:16], ~seed}     (128 bits)
   x      = addr ^ key
   mix(v) = v ^ (rotl(v, 1) & rotl(v, 8)) ^ rotl(v, 2)

   r1     = mix(x)                                   (128 bits)
   d64    = r1[127:64] ^ rotl(r1[63:0], 23)          (64 bits)
   r2     = mix(d64)                                 (64 bits)
   d      = r2[63:25] ^ {r2[24:0], r2[63:50]}        (39 bits)

   a = d[7:0] ^ d[38:31]
   f = {d[30:8], 1}
   g = {f[23:17] ^ f[15:9] ^ f[7:1], f[0]}
   b = a ^ g

Bit 0 of *f* is always 1, so *g* is odd, *b* never equals *a*, and an entry's other
bucket is its home bucket xor *g*. The hash uses no adder, so it fits in the request
input cycle together with the SRAM address setup. Bucket index bit 7 selects the bank
and bits 6:0 the row. With the default seed 0x9e3779b9:

=====================  ======  ========  ====  ====
Address                *a*     *f*       *g*   *b*
=====================  ======  ========  ====  ====
``::``                 0xb5    0xe3bbed  0xb5  0x00
``::ffff:192.0.2.1``   0x00    0xa65625  0xd5  0xd5
``2001:db8::1``        0x95    0xdf4991  0x07  0x92
=====================  ======  ========  ====  ====

An address is present when an occupied slot of bucket *a* in way A or of bucket *b* in
way B holds *f*, or when an occupied stash entry holds *f* with a home bucket of *a* in
way A or *b* in way B. An address is stored at most once. Two addresses with the same
*a* and *f* are one source for the table.

The budget partition takes the seed only while it clears the table after a core reset,
so a seed that you commit later takes effect at the next core reset.

Background work
---------------

The budget partition runs two background jobs, kick-out moves and the refresh sweep, on
the table banks that no request reads in a cycle. Both share one engine and both proceed
at every value of ``TICK_CYCLES``. Due steps and waiting kick-out moves take turns, and
while steps are due a move takes its turn only when no request read its bank in the cycle
before.
Neither job changes the outcome of a request except as stated in `Requests that meet`_.

Kick-out
   An occupied stash entry with a move count below 16 is moved to its other bucket (the
   other way, at index home bucket xor *g*\ (*f*)). If that bucket has no free slot, the
   entry swaps with a victim slot, and the victim enters the stash with the moved
   entry's count plus one. An entry at 16 moves stays in the stash until the refresh
   sweep resets its count.

Refresh sweep
   A step visits one bucket of way A or way B, or the stash. A pass visits all 512
   buckets and the stash, except where it passes over the rest of a bank that requests
   hold (see below). A step falls due every tick, and due steps wait until the engine
   can run them. Each visited entry is refilled (*B* = *B'*, *ts* = ``now``), and each
   stash entry's move count restarts at 0. An entry whose idle count reaches the age
   limit of its kind (``AGE_UNVAL`` or ``AGE_VAL``) is freed. An age limit of 0 never
   frees.

Passes are numbered from 0 after a core reset, and a pass is an aging pass when its
number is a multiple of 2\ :sup:`AGE_SHIFT`. The stash step of an aging pass advances the
idle count of every stash entry, saturating at 3. The buckets of a bank age in rounds. A
round visits the bank's 128 buckets once from bucket 0, and it spans two passes where a
pass passes the bank over. Each aging pass leaves every bank one aging round owed, and
the next round of the bank to start takes it and advances the idle count of every entry
that it visits. Without pass-overs every pass starts one round of every bank, so the
buckets age on the aging passes, and a bank that a flood cut short still ages once for
each aging pass that it keeps up with.

A bucket step takes 9 cycles when its bank is free (idle, read, data, five refill cycles
and write), and 7 when it follows a step on the same bank, whose write shares a cycle with
its read. The stash step takes 1 cycle, plus 4 for each occupied entry and 1 for each free
one. A kick-out move takes 4 cycles. When a kick-out move and a due step both wait, the
one passed over last time goes first. While ``TICK_CYCLES`` is 8 or more a step fits in a
tick and a pass takes 513 ticks. At a shorter tick the due steps run back to back, and a
pass takes about 3,600 / ``TICK_CYCLES`` ticks (901 ticks at ``TICK_CYCLES`` 4). A
kick-out move after every step stretches a pass to at most about 6,700 cycles (1,674 ticks
at ``TICK_CYCLES`` 4). Waits for busy banks add to these times.

A bucket step reads its row in any cycle in which no request reads the bank. A lookup
write into that row on the same edge reaches the step from the lookup's write stage. The
step refreshes the occupied words one a cycle, starting with the slot that last waited for
the lookup (slot 0 after a core reset), and writes each word as soon as it is refreshed,
from the fourth cycle after the read on. Free words are not written. A word waits while
the lookup writes its macro, or while a request reads the step's own row. Requests that
read other rows of the bank do not hold the writes. The lookup writes a bank five cycles
after a request reads it, and drops a write that the request one behind supersedes, so it
leaves every macro of the bank free in the fourth or the fifth cycle after the step's read,
and the slot that waited last is ready for both. A flooded bank therefore needs one free
cycle a step, for the read. The step holds the engine until its words are written, so no
kick-out move or other step runs meanwhile.

The banks are numbered in the order way A bank 0, way A bank 1, way B bank 0, way B bank
1, and "the next bank" counts on from a bank in that order and wraps. Without busy banks
the sweep visits the buckets in order, way A from 0 to 255, then way B, then the stash.

A step that waits for a busy bank does not hold kick-out moves, the stash or the steps on
other banks, and it takes its bank's free cycles as they come:

* At its read, after 4 cycles of waiting and in every cycle from the 8th on, it moves to
  the next bank that this pass has not finished and that no request read in the cycle
  before. A move takes effect in the next cycle, and a step reads its current bank in any
  cycle in which that bank is free. When requests read every unfinished bank, it moves to the pass's turn bank
  (below). A waiting kick-out move whose bank no request read in the cycle before takes
  its turn at each of these cycles. After 8 cycles the stash step runs first if this pass
  has not yet visited the stash.
* At its write it waits for its words and does not give way.

The sweep passes over the rest of a bank in this pass in two cases:

* requests have kept a step from its read, or its words from every write since its read,
  for 256 cycles;
* the pass has run for 3,584 ticks since the last one ended, and requests keep a step
  from its read in any cycle.

The bank's next pass starts at the bucket where it stopped if the step had not read it,
and at the bucket after it if the step was held at its write, so the words left unwritten
wait one pass more. The current pass ends without the bank. The busy banks take turns across passes. Each pass
has a start bank: the bank passed over first in the last pass, or else the bank after the
one that the last pass finished last (bank 0 after a core reset and after a pass that ended
on way B's bank 1). The turn bank is the first bank from the start bank that this pass has
not finished. A step that would start on a bank that a request read in the cycle before
starts on the turn bank instead. A bank that a flood cut short is thus finished before
another busy bank starts again, and without busy banks the order above is unchanged.

An entry's age is exact whenever its bucket or stash entry has been visited, or the entry
written, within the last 4,096 ticks. Every bucket is visited that often while requests
leave each bank free in at least one cycle in every 48 at ``TICK_CYCLES`` 4, whatever they
write. The two banks of a flood on one bank of each way then take 256 of those free cycles
a pass, so a pass ends within the 3,584-tick pass-over, and a bucket waits at most about
3,800 ticks between visits, the longest wait being across the pass in which the flood
begins. A longer tick leaves more cycles in 4,096 ticks. A flood that leaves a bank free
less often can keep its buckets unvisited for longer. Three cases fall outside this rule:

* Requests that read one row, or write one slot's macro of its bank, in every cycle in
  which a step's word could otherwise be written hold that step at its write, and the
  bucket waits one pass more. Such a flood must be aimed at one row, and the row of a source
  follows from the seed.
* The stash step normally ends a pass, but it runs at once when a step of a pass that has
  not yet visited the stash waits 8 cycles at its read. Two stash visits can then be up
  to two passes apart, and the ages of stash entries stay exact only while two passes in
  a row take at most 4,096 ticks.
* An entry that a request moves to the stash as a victim, from the row that it read
  before a step wrote that entry, keeps its timestamp from before the step (see
  `Requests that meet`_), so its age stays exact only until 4,096 ticks after the step
  before.

A bank that requests read in every cycle cannot be visited at all while that lasts,
because its macros have one read port and requests never wait. Such a flood needs
one-beat packets from sources whose buckets all lie in one bank of each way, and the seed
does not keep a sender from choosing them. Bit 7 of *a* and bit 7 of *b* do not depend on
36 of the 128 address bits, whatever the seed, among them bits 2, 3, 4, 10, 11, 17, 19 and
27 of an IPv4 source. So the 255 IPv4 addresses that differ from a known address only in
those bits read both of its banks. The design fails this case: an entry in such a bank that
is neither visited nor written for 4,096 ticks or more is refilled at its next request for
its age modulo 4,096 ticks, so a packet that must pass can be dropped as over budget.

Each visit refills an entry with the same formula as a request, with ``RATE``, ``CAP``
and ``now`` of its own cycle. The budget that a later request finds is therefore the same
whether or not the sweep visited the entry in between, as long as ``RATE`` and ``CAP``
have not changed since the entry was last written. After a change, the ticks up to each
visit are refilled at the ``RATE`` and capped at the ``CAP`` of that visit's cycle, and
the ticks after the last visit at those of the request.

Table clear
-----------

After the reload that follows a core reset, the budget partition clears the table in 128
cycles, clears the stash and latches the seed (see `Core reset`_). It accepts no request
until the clear has finished.


Requests that meet
==================

This section gives the outcome wherever two operations can meet on one address or
resource. Where it says that the order is free, the testbench must accept either order.

Budget table
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two packets from one source address whose start beats are 1, 2, 3 or 4 cycles
       apart
     - The second packet sees the entry exactly as the first left it (budget,
       timestamp, validated flag, idle count, presence), as if the two were served one
       after the other. Its refill runs from the first packet's ``now`` to its own. This
       holds across a tick between the two and when the first packet inserted the
       entry.
   * - Two new addresses, 1 to 4 cycles apart, whose insert would take the same slot
     - The first takes the slot and the second takes the next place in the allocation
       order, as if they were served one after the other.
   * - A new address whose allocation meets a slot written by a request 1 or 2 cycles
       ahead (an insert, a charge or a victim move into that slot)
     - The slot is claimed. Free-slot choice, replacement of an entry at its cap and victim
       choice all pass over it, even where serving the two one after the other would
       replace or evict the entry just written. Victim choice takes the first unclaimed
       slot from the counter's slot on, in slot order and wrapping from 3 to 0, and the
       counter still advances by one. So the second request can get no room
       where serial service would replace the first one's entry, and it can move another
       victim to the stash. From 3 cycles ahead on, the slot is judged by its new word.
   * - A packet and a refresh step on the same bucket or stash entry
     - The order is free. The budget found is the same in either order. Whether an
       entry that the step would free is still present is free.
   * - A packet and a kick-out move of its own entry
     - The order is free. The packet finds the entry in exactly one place, with the
       same contents in either order.
   * - An insert that finds the stash full while a kick-out move is in progress
     - The order is free, so the reply may be no room or pass.

A request never waits for background work, and requests never drop a bucket step. A
refresh step reads its bucket, and from the next cycle until its last write it watches the
lookup's writes into its row and checks every request for that bucket from cycle 28 to
cycle 33, one cycle past the request's write to the macros:

* A request whose fingerprint is held by an occupied slot of the row can write only that
  slot, because an address is stored at most once. The step leaves that slot to the
  request, whose charge restamps the entry.
* A slot that the lookup writes in the step's row after the step's read is left to that
  request.
* Any other request leaves the step alone. A request that read the row before the step's
  write and writes a slot after it (an insert, a replacement at the cap or a victim move)
  works from the older word, which refills to the same budget. An entry that it moves to
  the stash or replaces keeps the timestamp and idle count that it had before the step.
* A word that the step frees is written as zeros only while no request for the bucket is
  at cycles 28 to 31, because such a request can still move or replace the entry that it
  read. Otherwise the refreshed word is written, and the next visit frees it.

The stash step refreshes its entries one at a time, and the refresh of an entry is dropped
only by a request of that entry's own source, because no other request writes an occupied
stash entry. A dropped stash entry is repeated once, and one dropped twice in a row is
passed over while the stash step goes on to the next entry. A kick-out move is dropped by
any request for its bucket, and by a lookup that writes its slot's macro in 16 cycles in a
row.

The lookup does not send a table write of cycle 32 to the macros when the request one
behind writes the same slot in the next cycle. The newer write supersedes it, and the
row patches at cycles 28 and 29 forward it to every later request until it lands. A
source that sends every cycle thus leaves its macro's write port to the sweep until its
last request. A lookup takes the row of the lookup one cycle ahead in place of reading
the bank only when both are for the same source. The sweep can write that bank in the
same cycle, and a lookup for another source must read the row after that write.

Configuration and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Commit while packets flow
     - Each field changes for all stages in one ``clk`` cycle, no later than 100 cycles
       after the frame that wrote ``COMMIT`` has left ``ring_out``. A packet whose
       start beat is in the ingress register from 34 cycles before that frame's data
       word enters ``ring_in`` until 100 cycles after the frame has left may be judged
       with the old or the new value of each changed field. Each field is taken whole.
       Packets outside that window see only the old or only the new values.
   * - Write while a commit is in flight
     - The write is not performed and returns error set.
   * - ``COMMIT`` while a commit is in flight
     - Not performed, error set.
   * - ``COMMIT`` while core ready is low
     - Not performed, error set, the uncommitted flag unchanged.
   * - New ``SEED`` committed
     - The core copy changes, but the table keeps the old seed until the next core
       reset. Lookups of stored addresses still hit. A read of ``SEED`` returns the new
       value.
   * - New ``TICK_CYCLES`` committed
     - Applies from the next count after the divider wraps.
   * - Core reset between two writes of one key
     - The uncommitted flag is set, so the core keeps its default key after the reset.
       The next commit copies every shadow register, including the key as written.
   * - Write to ``CONTROL``, then core reset
     - From release 1.3. The write sets the uncommitted flag, so the reload after the
       reset is skipped, as after a write to any other shadow register. The core copy of
       ``DROP_MALFORMED`` stays clear, whatever the shadow holds, until the next commit.
   * - Core reset while a commit is in flight
     - The commit completes after the core leaves reset. Once ``STATUS`` shows ready
       and no commit busy, the core copies equal the shadow registers.
   * - Ring write during a core reset
     - Performed, and it sets the uncommitted flag. Whether the reload after the core
       reset still runs depends on whether the write came before the reload, so the
       order is free.
   * - Ring read of a counter low, ``TABLE_ENTRIES`` or ``STASH_ENTRIES`` while core
       ready is low
     - Data 0 with error set.
   * - Ring read of a shadow register during a core reset
     - Served normally.
   * - Ring access during a ring reset
     - Ignored, and ``ring_out_valid`` is low. Words inside the node are lost.
   * - Ring reset while a commit is in flight
     - The core copies afterwards are free (unchanged, committed or default, field by
       field). Write and commit the configuration again after such a reset.
   * - Counter read while packets flow
     - The value counts the packets whose verdict was registered before the core took
       the read. Packets within 40 cycles of the read may or may not be counted.
   * - Core read served while an earlier core read is still in progress
     - Not performed, data 0 with error set. A core read whose header enters 10 or
       more ring cycles after the previous core read's header is never refused for
       this reason.


Configuration ring
==================

The ring is a daisy chain of nodes on ``ring_clk``, and pepino-qpv is one node. A word
present on ``ring_in`` in ring cycle *c* is present on ``ring_out`` in ring cycle
*c* + 8, changed only as described below. ``ring_out_valid`` is ``ring_in_valid``
delayed by the same 8 cycles.

A frame is two words in consecutive valid cycles, a header followed by data. The words
of a run of valid cycles alternate between header and data, and a cycle with valid low
restarts the alternation. A header that is not followed by a data word in the next cycle
is forwarded unchanged and nothing is served.

Header word
-----------

=====  =====  ==============================================================
Bits   Field  Meaning
=====  =====  ==============================================================
15:14  op     00 read, 01 write, 10 and 11 reserved
13     done   Set by the node that served the frame
12     error  Set by the serving node when the access failed
11:8   hop    Nodes still to pass before the target
7:0    addr   Register address
=====  =====  ==============================================================

The node handles a frame as follows:

* With done set, or with a reserved op, it forwards the frame unchanged, whatever its
  hop.
* Otherwise, with hop not 0, it decrements hop and forwards the frame.
* Otherwise, with hop equal to 0, it serves the frame. It sets done, sets error when the
  access fails, and for a read replaces the data word with the register value. For a
  write the data word is forwarded unchanged. An error bit that arrives set stays set.

A read of an undefined address returns 0 without error. A write to a read-only or
undefined address is ignored, with done set and error clear, unless a commit is in
flight.

Register map
------------

Registers are 16 bits wide. Bits that the table does not list read as 0 and ignore
writes. Configuration registers are shadow registers in the ring domain, and a read
returns the shadow. The core uses its own copies, which change only at a commit.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 22 30

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - 0x00
     - ``ID``
     - RO
     - 0x5156
     -
   * - 0x01
     - ``STATUS``
     - RO
     -
     - [0] core ready, [1] sensor alarm, both synchronized, [2] uncommitted writes,
       [3] commit busy
   * - 0x02
     - ``COMMIT``
     - WO
     -
     - Any write starts a commit. Reads return 0.
   * - 0x03
     - ``SENSOR``
     - RO
     -
     - [9:0] last sensor code
   * - 0x10-0x17
     - ``KEY0``
     - RW
     - 0x0f0e...0100
     - Key slot 0. 0x10 holds bits 15:0 and 0x17 bits 127:112.
   * - 0x18-0x1f
     - ``KEY1``
     - RW
     - 0
     - Key slot 1, same layout
   * - 0x20-0x23
     - ``SERVER_PORT0`` to ``3``
     - RW
     - 443, 0, 0, 0
     - Server UDP ports, 0 is unused
   * - 0x28-0x2f
     - ``REFLECT_PORT0`` to ``7``
     - RW
     - 53, 123, 161, 389, 1900, 11211, 19, 17
     - Reflection UDP ports, 0 is unused
   * - 0x30
     - ``NONCE_LEN``
     - RW
     - 8
     - [3:0] CID nonce length in bytes, 1 to 11
   * - 0x31
     - ``TICK_CYCLES``
     - RW
     - 1000
     - Cycles per tick. Values below 4 act as 4.
   * - 0x32, 0x33
     - ``LIFETIME`` low, high
     - RW
     - 30,000,000
     - Token lifetime in ticks
   * - 0x34
     - ``RATE``
     - RW
     - 125
     - Refill in bytes per tick
   * - 0x35, 0x36
     - ``CAP`` low, high
     - RW
     - 65,536
     - Budget cap in bytes, 24 bits (0x36 holds [7:0])
   * - 0x37
     - ``AGE``
     - RW
     - 0x000d
     - [1:0] ``AGE_UNVAL``, [3:2] ``AGE_VAL``, [7:4] ``AGE_SHIFT``
   * - 0x38, 0x39
     - ``SEED`` low, high
     - RW
     - 0x9e3779b9
     - Hash seed, taken at table clear
   * - 0x3a
     - ``CONTROL``
     - RW
     - 0
     - [0] ``DROP_MALFORMED``, drop every packet of class Malformed. From release 1.3.
       In release 1.2 the address is undefined.
   * - 0x40 + 2\ *n*
     - ``COUNTERn`` low
     - RO
     - 0
     - Counter *n* (0 to 7), bits 15:0
   * - 0x41 + 2\ *n*
     - ``COUNTERn`` high
     - RO
     - 0
     - Bits 31:16 held from the last counter low read
   * - 0x50
     - ``TABLE_ENTRIES``
     - RO
     - 0
     - [11:0] occupied table slots, 0 to 2,048, stash not included
   * - 0x51
     - ``STASH_ENTRIES``
     - RO
     - 0
     - [3:0] occupied stash entries, 0 to 8

``CONTROL`` is a shadow register like the others. A ring reset clears it, a write to it
sets ``STATUS[2]`` and is refused while a commit is in flight, and its core copy changes
only at a commit, in the same ``clk`` cycle as every other field. A core reset clears the
core copy, and the reload after it copies the shadow again.

Key byte *i* of the ``KEY0`` reset value is *i*, so the default key is the one of the
SipHash paper's test vector. ``NONCE_LEN`` values outside 1 to 11 give undefined
short-header checks.

Core reads
----------

Counters, ``TABLE_ENTRIES`` and ``STASH_ENTRIES`` live in the core. A read of one of them
crosses to the core through a request and acknowledge handshake. A counter low read
takes all 32 bits into one holding register, which is shared by the eight counters, and
returns bits 15:0. A counter high read returns bits 31:16 of the holding register,
whichever counter the last low read fetched, so read low and then high of one counter to
get one consistent value. A counter high read is served in the ring domain from the
holding register in every case, also while core ready is low and while a core read is in
progress. Reads of ``TABLE_ENTRIES`` and ``STASH_ENTRIES`` do not change the holding
register. A ring reset clears it.

A core read fails with error set and data 0 in two cases:

* Core ready, as synchronized into the ring domain, is low.
* The acknowledge has not arrived when the data word leaves the node.

After a failed counter low read, the holding register is undefined until the next
counter low read that succeeds.

A core read that a core reset overlaps returns one whole value or fails with error set.
The core never takes a pending request twice. A request that the core took before the
reset returns the value as it stood then. A request that reaches the core during the reset
is taken in the first cycle after it and returns the cleared value 0, or fails if its
acknowledge arrives after the data word has left the node.

Commit
------

A write to ``COMMIT`` copies all shadow registers into the core copies in one ``clk``
cycle, so a key or a pair of low and high words changes at once. The ring side raises a
request, the core copies on the rising edge of its synchronized request and raises an
acknowledge, and the ring side then lowers the request and waits for the acknowledge to
fall. The commit is in flight, and ``STATUS[3]`` is set, from the ``COMMIT`` write until
the acknowledge has fallen. Outside a reset of either domain this takes at most 7 ring
cycles, from the ring cycle after the node serves the ``COMMIT`` frame, so a frame whose
header enters ``ring_in`` 8 or more ring cycles after the header of the ``COMMIT`` frame
finds no commit in flight. A write to any shadow register sets ``STATUS[2]``, and the
end of a commit clears it. The core acts only on a rising request, so a reset of either
domain alone never starts a copy.


Resets
======

Core reset
----------

``rst_n`` low, for any length, resets the core domain:

* Every pipeline is flushed. Packets in flight leave with valid low.
* The counters, the time base and the round-robin lane number are cleared.
* The core configuration copies return to their reset values.

When ``rst_n`` is released, the core restarts in three steps:

#. The budget partition is held in reset for 128 cycles. Then the core reloads its
   configuration: if the ring domain is out of reset and ``STATUS[2]`` is clear, the ring
   side runs a commit that copies the shadow registers, which hold the values committed
   before the reset. Otherwise the core keeps its reset values until the next commit.
#. Once the reload has finished or was skipped, the budget partition leaves reset, clears
   the table and the stash and latches the seed of the core copy. The table therefore
   hashes with the ``SEED`` committed before the reset, or with the reset value of
   ``SEED`` when the reload was skipped.
#. Ready rises.

While ready is low no packet is accepted. A packet whose start beat sits in the ingress
register while ready is low is discarded with all its beats, including those after ready
rises. Valid beats after the reset that come before the first valid start or end beat
are taken as the rest of a packet that the reset cut. They leave with valid low, and so
does that end beat. Any other valid beat outside a packet passes through unchanged, also
while ready is low. The egress during and after a core reset is given in `Reset timing`_.

A core reset alone leaves the ring node, the shadow registers and ``STATUS[2]``
untouched. Ring frames keep flowing, with the outcomes given in `Requests that meet`_.

Ring reset
----------

``ring_rst_n`` low resets the ring domain: the node, the shadow registers (to the reset
values of the register map), the holding register, and the uncommitted flag. While the
ring domain is in reset, ``ring_out_valid`` is low and the ring input is ignored.

A ring reset alone leaves the core copies, the counters, the table and the packet
traffic untouched.

Reset timing
------------

Each reset is released through a two-flop synchronizer in its own domain. Let edge *E*
be the first rising clock edge at which the reset is sampled high after being low. Edges
*E* and *E* + 1 belong to the synchronizer, and the first cycle out of reset (cycle *z*)
starts at edge *E* + 2.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Cycle
   * - ``pkt_out_valid`` low, while ``pkt_out_sop``, ``pkt_out_eop`` and
       ``pkt_out_empty`` may still carry the delayed beat
     - The first rising ``clk`` edge after ``rst_n`` falls
   * - ``pkt_out_sop``, ``pkt_out_eop`` and ``pkt_out_empty`` held low too, ``data`` and
       ``meta`` not specified
     - From the second rising ``clk`` edge after ``rst_n`` falls up to cycle *z* + 29
   * - Egress carries the delayed ``sop``, ``eop`` and ``empty`` of every beat that
       entered from cycle *z* - 4 on, with valid low for every beat that entered before
       cycle *z*
     - From cycle *z* + 30
   * - ``now`` = 0
     - Cycle *z*
   * - Ready rises
     - At least 259 and at most 600 ``clk`` cycles after *z*, with ``ring_clk`` at
       100 MHz
   * - First ring word accepted after a ring reset
     - The word sampled at ring edge *E* + 2

A beat enters in the cycle in which it sits in the ingress port register. After a core
reset shorter than two cycles, some of the beats that entered from cycle *z* - 4 on
entered before ``rst_n`` fell. You can send a ring frame in the first ring cycle after a
ring reset, and a packet in the first core cycle after a core reset, which is discarded
because ready is still low.


Sensor
======

The sensor ``u_sensor`` is clocked by ``ring_clk``. Its 10-bit code is valid 2 ns after
each rising edge and is sampled into ``SENSOR`` on every ``ring_clk`` edge. Its alarm
drives ``sensor_alarm`` through a buffer, with no register and no reset, and a
two-flop synchronized copy in the ring domain is ``STATUS[1]``.


Partition ports
===============

Every partition port is registered inside the partition at its edge, and every
top-side end is a top register. Each partition also has ``clk``, ``rst`` (synchronous,
active high), ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` (6 bits for a lane,
4 for the budget partition, ``scan_out`` tied low in RTL).

qpv_lane
--------

The lane has one parameter, ``SIPHASH_UNITS`` (*N*, 3, or 4 if timing needs it), and each
result carries the fields of its own packet. After a start beat with ``lane_in_take`` in
cycle *s* whose window saw *g* cycles with ``valid`` low, the next start beat with
``lane_in_take`` must come no earlier than cycle *s* + 4 + *g* with three units, or *s* + 3
+ *g* with four. The top deals packets to the four lanes in turn, starting with lane 0
after a core reset, so at least three start beats for the other lanes come between two
start beats of one lane. The first of them closes the window, so the top meets this rule
with either number of units.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``lane_in_valid``, ``lane_in_sop``, ``lane_in_eop``
     - in
     - 1 each
     - The trunk stream, driven from the trunk register of the lane's column (cycle 2)
   * - ``lane_in_empty``
     - in
     - 6
     - Trunk stream
   * - ``lane_in_data``
     - in
     - 512
     - Trunk stream
   * - ``lane_in_take``
     - in
     - 1
     - High with the start beat of a packet that this lane checks
   * - ``lane_cfg_key0``, ``lane_cfg_key1``
     - in
     - 128 each
     - Key slots 0 and 1
   * - ``lane_cfg_server_ports``
     - in
     - 64
     - Four ports, entry *j* in bits [16\ *j* + 15:16\ *j*]
   * - ``lane_cfg_reflect_ports``
     - in
     - 128
     - Eight ports, same layout
   * - ``lane_cfg_nonce_len``
     - in
     - 4
     - ``NONCE_LEN``
   * - ``lane_cfg_now``
     - in
     - 32
     - Time base. The token age uses the value present in cycle 19 + *g*, 16 + *g*
       cycles after the start beat is in the lane input register.
   * - ``lane_cfg_lifetime``
     - in
     - 32
     - ``LIFETIME``
   * - ``lane_res_valid``
     - out
     - 1
     - One cycle per taken packet, in cycle 21 + *g*, 18 + *g* cycles after its start
       beat was in the lane input register
   * - ``lane_res_class``
     - out
     - 3
     - Class code
   * - ``lane_res_check``
     - out
     - 2
     - 0 passed or no check, 1 tag failed, 2 too old
   * - ``lane_res_addr``
     - out
     - 128
     - Source address, IPv6 as on the wire or IPv4 mapped
   * - ``lane_res_length``
     - out
     - 16
     - Charged length in bytes

qpv_budget
----------

Requests arrive at most one per cycle and may arrive in every cycle. ``bud_req_valid`` is
never high while ``bud_stat_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 28 6 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``bud_req_valid``
     - in
     - 1
     - Request, in the top register in cycle 26
   * - ``bud_req_addr``
     - in
     - 128
     - Source address
   * - ``bud_req_length``
     - in
     - 16
     - Charged length
   * - ``bud_req_insert``
     - in
     - 1
     - Insert when absent
   * - ``bud_req_need_valid``
     - in
     - 1
     - Drop when absent or not validated
   * - ``bud_req_set_valid``
     - in
     - 1
     - Set the validated flag
   * - ``bud_cfg_rate``
     - in
     - 16
     - ``RATE``
   * - ``bud_cfg_cap``
     - in
     - 24
     - ``CAP``
   * - ``bud_cfg_now``
     - in
     - 12
     - Time base modulo 4096
   * - ``bud_cfg_age_unval``, ``bud_cfg_age_val``
     - in
     - 2 each
     - Age limits
   * - ``bud_cfg_age_shift``
     - in
     - 4
     - Aging pass spacing
   * - ``bud_cfg_seed``
     - in
     - 32
     - Hash seed, taken only during a table clear
   * - ``bud_rsp_valid``
     - out
     - 1
     - Reply to the request 5 cycles earlier, in cycle 32
   * - ``bud_rsp_pass``
     - out
     - 1
     - 1 forwards the packet
   * - ``bud_rsp_reason``
     - out
     - 2
     - 0 none, 1 over budget, 2 no room, 3 not validated
   * - ``bud_stat_ready``
     - out
     - 1
     - Table clear finished, low for 128 cycles after ``rst``
   * - ``bud_stat_entries``
     - out
     - 12
     - Occupied table slots
   * - ``bud_stat_stash``
     - out
     - 4
     - Occupied stash entries
