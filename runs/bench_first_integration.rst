First integration of the testbench with the whole RTL
=====================================================

The eleven bench runs were first built against the complete RTL at commit 191f7b4's parent,
in Verilator (``make sim-verilator``). Eight runs passed at once. Three failed, each for a
different reason, and each was traced to a disagreement between the RTL, the reference model
and the specification rather than to the bench.

Budget hash
-----------

The model and the first draft of the specification used an address hash with two 32-bit
adders, while the budget partition used an adder-free mix that fits in the request input
cycle together with the SRAM address setup. The table_fill run chooses its addresses from the
model's hash, so it could not fill the table as planned. The model and the specification now
follow the RTL. Three vectors were checked against a simulation of ``qpv_budget_hash``::

   00000000000000000000ffffc0000201 a=00 f=a65625 b=d5
   20010db8000000000000000000000001 a=95 f=df4991 b=92

Time of a charge
----------------

``charges`` failed in pairs of back-to-back charges around a tick edge::

   MISMATCH packet 389 cycle 1043: expected/got valid 0/1 (outcome drop, class 5, reason 3)
   MISMATCH packet 390 cycle 1044: expected/got valid 1/0 (outcome forward, class 5, reason 0)

The top drove ``bud_cfg_now`` from the time base's look-ahead register, which suits the lanes,
but the budget partition reads its own copy of the port in cycle 27, so a packet was charged
with the time of cycle 27 instead of cycle 26. A register one cycle behind now drives the
budget partition's port. ``charges`` and ``idle_wrap`` then passed.

Truncated long headers
----------------------

``ring_config`` failed on 64-byte IPv6 frames sent to port 8443 just after a commit that made it a
server port. Their first QUIC byte (from the payload pattern) was a Handshake header. The lane
and the specification class such a packet as an other long header from its first byte, so it
needs a validated address and was dropped. The model still required the long header up to the
SCID and called it malformed, which is never dropped. The model now follows the specification.

=============  ============  ===========
Run            First build   After fixes
=============  ============  ===========
charges        FAIL (5)      PASS
idle_wrap      FAIL (4)      PASS
ring_config    FAIL (5)      PASS
other 8 runs   PASS          PASS
=============  ============  ===========

The same eleven runs then passed in the four-state simulator and under sign-off's bench check
at all three levels (commit bd57c19).
