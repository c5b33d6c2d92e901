Refresh sweep under a flood in every cycle
==========================================

Requests that read one table bank of each way in every cycle held the refresh sweep of the
whole table. A step reads its bucket only in a cycle in which no request reads that bank,
and a pass ended only when all four banks and the stash were done. While the flood lasted
the two free banks finished their rows, the pass never ended, and no bank and no stash
entry was visited again. After 4,096 ticks every stored entry's 12-bit age had wrapped, and
the next request refilled it for the age modulo 4,096 ticks. The flood of the run
``idle_wrap`` leaves one cycle in 24 free on the flooded banks, which hides this.

The mend (commit 964e3ca) lets the sweep pass over a bank. Once requests have kept the
sweep from its bank for 256 cycles, at a step's read or at its write, with no read or write
of the sweep in between, the rest of that bank is left for this pass, and the bank's next
pass starts at the bucket where it stopped. The pass can then end while the flood goes on,
so the other two banks and the stash are visited in every pass. The aging of a pass, the
move counts and the order of the sweep without busy banks are unchanged.

Test
----

The last segment of the run ``table_fill`` floods way A's upper bank and way B's lower
bank with a 100-byte later fragment from another absent source in every cycle, for 5,000
ticks at ``TICK_CYCLES`` 4 with ``RATE`` 1, ``CAP`` 60,000 and ``AGE`` 0. Before the flood
three sources are charged from 60,000 to 0 bytes: Z with both buckets in the other banks,
W with bucket *a* in way A's lower bank and bucket *b* in a flooded bank, and S, which the
last insert of nine sources of one bucket pair moves into the stash and whose other bucket
lies in the flooded bank of way B. Three reads of ``STASH_ENTRIES`` during the flood show S
in the stash. After the flood each sends a 4,900-byte later fragment, which a refill of
5,000 bytes forwards.

=========================  ===========================================================
RTL                        ``table_fill`` (Verilator, ``make sim-verilator``)
=========================  ===========================================================
674038b (before the mend)  ``BENCH FAIL 4 mismatches``: the three fragments of Z, W and
                           S dropped, and the over-budget counter 3 where 0 was due
8375611 (after)            ``BENCH PASS``, 5.8 s of wall time
=========================  ===========================================================

A probe bound to the engine in a scratch build (not part of the project) printed every
pass end and every bank passed over. During the flood a pass ended every 725 or 726 ticks,
each after the two flooded banks were passed over. In the twelve other runs no bank was
passed over, so their passes are as before.

Two more segments, at the end of the run ``charges``, stop the sweep at a known bucket of way
B's upper bank, the last bank of a pass, with aging in every pass and ``AGE_UNVAL`` 1, and
check at the ports which pass frees an unvalidated entry of that bucket. In the first the
flood holds the step at its read, in the second at its write, once with nothing of the
bucket written and once after three of its four slots were written. They were added for a
surviving mutant and for coverage (below). Each was seen to fail on scratch copies of the
engine that resume at the wrong bucket.

Layout and sign-off
-------------------

The first whole run, of 964e3ca, passed the lane (same figures as before) but failed the
budget partition's rebuilt check, because its outline had grown from 151.794 to 151.902 um
and the committed pin order table was the old one (budget-pre16). The table was renewed
(d471a42) and the partition signed off in the same build (budget-re16). The top's pin order
table then failed the same way, since the wider partition widens the top to 401.314 um
(top-re16), and was renewed too (4784284). The clean ``make signoff SIGNOFF_ARGS=--record``
of 4784284 in a fresh clone ended with 19 passed steps and none failed in 97 minutes.

==============  ==================  ===================  ============================
Figure          Before (rec15)      After (rec16)        Run
==============  ==================  ===================  ============================
Budget setup    +28.3 ps            +23.5 ps             budget-rec16
Budget hold     +10.3 ps            +12.3 ps             budget-rec16
Budget die      14,959.3 um2        14,969.9 um2         goal 15,130 um2
Budget cells    24,711 synthesized  25,076 synthesized   budget-rec16
Budget SLVT     23.6%               25.1%                make check-top
Top setup       +10.9 ps            +11.1 ps             top-rec16
Top hold        +12.4 ps            +12.4 ps             top-rec16
Top die         78,652.4 um2        78,673.6 um2         goal 81,950 um2
Flat timing     +10.7 / +10.3 ps    +11.0 / +10.1 ps     make flat-timing, SS / FF
Top hold cells  1,149               1,879                make cell-classes
Power           164.56 mW           164.79 mW            top-rec16
==============  ==================  ===================  ============================

The lane's layout is the same as before. The top's hold and delay cells rose, 1,176 of them
on the packet inputs against 658, while its mean clock insertion rose from 245.0 to 258.4 ps
at FF. It stays an open aim in the pending list.

Mutants and coverage
--------------------

The bench, coverage and mutant checks ran again after the new cases. On 8375611 a new
control survivor of the budget partition, 109, moved a passed-over bank on by one bucket
when the pass-over came from the read state (budget-fn16a). The first ``charges`` segment
above catches it. On 0cd7469 coverage showed the write-state pass-over unreached (lines
97.7%, budget-fn16b), which the second segment reaches. On 917404d the budget partition
reads 30 of 30 and 18 of 20 (survivors 90 and 102, as before), lines 99.2% and branches
98.9%, the top 29 of 30 and 19 of 20, lines 99.5%, and the lane 28 of 30 and 17 of 20 with
100% coverage (lane-fn16, budget-fn16, top-fn16).

Listed miss
-----------

The entries of the flooded banks themselves cannot be visited while every cycle reads
them. Each macro has one read port, a lookup must read both of its buckets in its cycle,
and requests never wait, since the packet bus has no backpressure and the latency is
fixed at 34 cycles. An entry that a request writes during such a flood and that is not
read again holds a 12-bit timestamp and a budget that are the same whether it was written
at *t* or at *t* + 4,096 ticks. Its refill can therefore be kept exact only by time held
outside the macros for every bucket of the flooded banks: 4 more bits for each of 256
buckets at ``RATE`` 1 and ``CAP`` 60,000, and 12 at the largest ``CAP``. By estimate that is
330 to 1,000 um2 of flops alone, while the budget partition's die area goal leaves 171 um2
above the current die. The case
``flood_held`` (tests/cases/misses, ``make bench-misses``) is the same flood with a source
X whose buckets both lie in the flooded banks. It fails on 674038b and on the mended RTL
with ``BENCH FAIL 2 mismatches``: X's fragment dropped over budget, as for a refill of
5,000 modulo 4,096 = 904 bytes, and the over-budget counter 1. Such a flood needs sources
whose buckets all lie in one bank of each way, which only a sender that knows the hash
seed can choose.

Correction, made after this record: the last sentence is false. Bit 7 of *a* and of *b*
do not depend on 36 of the 128 address bits whatever the seed, so a sender that knows one
address reaches both of its banks with the 255 IPv4 addresses that differ from it only in
bits 2, 3, 4, 10, 11, 17, 19 and 27. The cone of the two bank bits was traced through the
hash of "pepino-qpv interface", Address hash, one bit set at a time.

What failed on the way
----------------------

The flood was first a run of its own, ``full_flood``. The sign-off bench takes at most
twelve runs, so it became the last segment of ``table_fill`` after a core reset.
``idle_wrap``, where the first flood lives, would have held 49,050 records, more than the
testbench's 32,768, and the generator now refuses any run above that.
