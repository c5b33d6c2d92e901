Refresh sweep under floods that leave free cycles
================================================

The pass-over of 964e3ca counted only cycles in a row in which requests kept the sweep from
its bank, and every read or write of the sweep cleared the count. A flood of one bank in
each way that leaves one cycle in 200 free therefore never reached 256 cycles, the pass
waited for the flooded banks' 256 steps at one step per free cycle, and the two other banks
were not visited again once they had finished. Their entries' ages wrapped after 4,096
ticks. With one free cycle in 48 the flooded banks had enough free cycles for their steps,
but a step that had read its bucket waited up to 48 cycles for its write, and any request
for that bucket at cycles 28 to 30 dropped it, because such a request might insert. A step
dropped twice in a row was left for the next pass, so some buckets of the flooded banks were
visited only every second pass.

The mend is in the budget engine (commits 2f2ddc8, 2c65a35, 5d9860d and 62f68b8):

* A pass that has run for 3,072 ticks passes a bank over at the first cycle in which
  requests keep a step from it, so the banks that no request reads and the stash are
  visited in every pass under any flood.
* A step that has waited 4 cycles moves only to an unfinished bank that no request read in
  the cycle before. When every unfinished bank is busy, and when a step would start on a
  bank that was read in the cycle before, it takes the pass's turn bank: the first
  unfinished bank from the bank passed over first in the last pass, or else from the bank
  after the one that the last pass finished last. The busy banks are thus visited in one
  order across passes, and a bank that a flood cut short is finished before another busy
  bank starts again.
* A request of a class that never inserts (short header, other long header, later
  fragment) no longer drops a step at cycles 28 to 30. The lookup sends the insert flag of
  those cycles to the engine (``stage_insert``).

Without busy banks the order of the sweep, the pass lengths and the step times are as
before, and nothing in the request pipeline changed.

Tests
-----

Two segments, each after a core reset, hold the cases at ``TICK_CYCLES`` 4, ``RATE`` 1,
``CAP`` 60,000 and ``AGE`` 0. Two sources are charged from 60,000 to 0 bytes, then a
100-byte later fragment from another absent source of way A's upper bank and way B's lower
bank fills every cycle but the last of each period. At 5,000 and 7,000 ticks after the first
charge each source sends a later fragment of 200 bytes less than its ticks since its charge,
which must be forwarded. The segment at the end of ``ring_config`` leaves one free cycle in
200 and puts the sources in the two other banks, the one at the end of ``reset_core`` leaves
one in 48 and puts them in the flooded banks. A run holds at most 32,768 records, so each
flood sits in a run that has room, and probes at 9,000 and 11,000 ticks did not fit.

=====================  ==================================================================
RTL                    ``ring_config`` and ``reset_core`` (Verilator)
=====================  ==================================================================
51746e0 (before)       ``BENCH FAIL 3 mismatches`` in each: both fragments dropped over
                       budget (refills of 5,000 modulo 4,096 = 904 bytes and of 2,904
                       bytes), and the over-budget counter 2 where 0 was due
3ec4c1a (after)        ``BENCH PASS``; the other ten runs pass as well
=====================  ==================================================================

The listed miss ``flood_held`` (a flood in every cycle, tests/cases/misses) still fails
with ``BENCH FAIL 2 mismatches``.

A probe in a scratch build, not part of the project, printed every bucket visit and pass end
of the engine, for cases of the same shape written by a scratch generator. The table gives
the longest time between two visits of one bucket, in ticks, after the sources' charges.

===================================  =========  ===================  ===================
Case                                 Banks      51746e0              62f68b8
===================================  =========  ===================  ===================
One free cycle in 200                other      one visit, then      3,320 and 3,072
                                                none for 9,800+
One free cycle in 200                flooded    one visit, then      not visited again
                                                none for 9,800+      (outside the cases)
One free cycle in 48                 other      5,232 and 5,232      3,320 and 3,072
One free cycle in 48                 flooded    5,256 and 5,928      4,008 and 3,996
===================================  =========  ===================  ===================

With the pass-over after 3,072 ticks alone (2f2ddc8), the flooded case of one free cycle in
48 still passed at the ports but the probe saw 6,012 ticks between two visits of one bucket:
a pass that finished the cut-short bank and then the other flooded bank ended early, and
the next pass started the busy banks from the lower index again. 2c65a35 kept a turn after
each pass-over. A scratch case written for the mutant tests below then showed that the
turn was needed from the start: a flood that began in the middle of pass 0 on way A's bank
0 and way B's bank 1 let pass 0's steps alternate between the two banks, one bucket went
5,983 ticks between visits, and a probe in way A's bank 0 was dropped over budget on
5d9860d. 62f68b8 keeps the turn in every pass (the start bank is bank 0 without busy
banks, so the sweep's order is unchanged there). A first version that
started every pass after a pass-over on the bank passed over, busy or not, broke two
segments of ``charges`` (3 mismatches), which check the order of the sweep without busy
banks after a pass-over, and was not kept.

Floods that begin at three points of a pass on each pair of flooded banks gave, on
62f68b8, at most 3,734 ticks between visits at one free cycle in 40, and at one in 48 at
most 4,020 ticks between visits made after the flood began and up to 4,262 ticks for a
bucket visited in the pass in which the flood began. The interface therefore gives one in
40 as the bound, and the case of one in 48 separately.

The same probe ran the flooded-bank case at other spacings of the free cycles, two seeds
each, on 62f68b8: one free cycle in 40 and 48 passed at the ports, one in 52 passed for one
seed and dropped one fragment for the other, one in 56 dropped one fragment for both, and
one in 64 dropped three and four. The longest time between visits in the flooded banks was
3,040 ticks at one in 40, 4,008 at one in 48, 4,079 at one in 49 (sources in the other
banks) and 4,264 at one in 52. The flooded banks' 256 steps take 256 free cycles, 12,288 cycles at
one in 48, and each pass spends about 1,890 cycles on the other banks and the stash while
free cycles of the flooded banks go by. Between two visits of a flooded bucket that happens
twice when a pass ends in between, which gives the 4,008 ticks.

Sign-off's mutant check of the budget partition in the whole run of 42b2cf9 left three
survivors in the new logic: bit 0 of the banks read in the cycle before stuck at 0 (28),
bit 6 of the pass timer inverted (93), and the register of the bank finished last loaded
in every cycle (97). Two segments were added for them, each after a core reset. The last
segment of ``key_rotation`` floods both lower banks with one free cycle in 48 and stores
three probes in late rows of way B's lower bank, which must find their whole refill after
4,500 ticks. The last segment of ``charges`` cuts pass 0 in way B's lower bank at 3,072
ticks, just before its flood ends, and checks 660 cycles into pass 2, with a second flood
on, that an unvalidated entry of that bank has not yet been visited and freed. Each was run
on a scratch copy of the RTL with the mutant applied by hand: 28 fails the first, 93 and 97
the second, and the unchanged RTL passes both. Mutant 93 still survived the whole run of
3e357ca: the mutated register also feeds its own hold path, so bit 6 flips in every cycle
without a tick and the cut moves by a cycle only. The last segment of ``malformed`` runs at
``TICK_CYCLES`` 5, where that mutant moves the cut by about 60 ticks, pauses a flood while
pass 0 reaches 3,072 ticks, and checks an unvalidated entry 25 ticks before and after its
visit in pass 1; the mutant in sign-off's form fails it at 0.8 ns and at 1 ns. The last
segment of ``reset_ring`` is the flood that begins during pass 0 (way A's bank 0 and way B's
bank 1, one free cycle in 48), which fails on the engine of 5d9860d
(``BENCH FAIL 2 mismatches``). The other two survivors, 90 and 105 of the control set, are
the ones that the README already explains.

A review of the changed plan and interface (design review, faults 41 to 45) found floods
outside the stated cases: lookups that write one slot's macro of the flooded bank, stash
entries that wait for a move into a flooded bank, and a source that finds no room and keeps
dropping a step with packets that may insert. The design was left as it is for them, and
the interface states the conditions. A change that let a kick-out move bound for a busy bank
leave the chain of steps alone was tried in the RTL and taken back before any run, because
the free cycle of a periodic flood frees every bank, so the move would still break the
chain in exactly the cycles that matter.

The first layout of 2c65a35 grew the budget partition's outline from 151.902 x 98.550 to
152.928 x 99.090 um (15,153.6 um2), past the die area goal of 15,130 um2. Its synthesized
area had risen by 99.9 um2, 85.6 of them in the engine, because the bank choice took the
banks that the address hash selects late in the same cycle and synthesis upsized that path
into the step's bucket register. 5d9860d takes the banks read one cycle earlier (four flops)
and synthesizes to 8,000.8 um2 against 7,938.5 before the change. That sign-off run was
stopped; its lane step had also failed at once, because files of an earlier, stopped run had
been left in its output folder.

Layout and sign-off
-------------------

The whole run of 42b2cf9 (``make signoff SIGNOFF_ARGS=--record``, fresh clone, one call)
gave SIGNOFF PASS at the lane and the budget partition (lane-pre17, budget-pre17) and
failed only the top's rebuilt check: the top's pin order table had been taken from a
stand-alone build whose top was synthesized before the partitions' views existed, and its
north ring pins came out in another order (top-pre17, setup +8.0 ps, port skew 18 ps). The
engine then changed once more (62f68b8), the tables were renewed from a build that follows
the steps of ``make signoff`` (3e357ca), and the whole run of 3e357ca ended with 17 steps
passed and two failed (the top's sign-off and flat timing) in 109 minutes, the last 15 of them
beside a CI dry run:

========================  ===============  ===============  =================================
Figure                    Lane (rec17)     Budget (rec17)   Top (rec17)
========================  ===============  ===============  =================================
Verdict                   SIGNOFF PASS     SIGNOFF PASS     SIGNOFF FAIL (slack, clocks)
Setup at SS               +29.8 ps         +32.7 ps         -7.5 ps, 5 endpoints, 26.3 ps
Hold                      +9.0 ps          +8.0 ps          +11.1 ps
Die                       8,006.3 um2      15,053.6 um2     78,758.3 um2
SLVT share                26.8%            30.9%            0%
Power at the workload     5.35 mW          43.48 mW         164.98 mW
Static IR drop            0.365%, 0.361%   0.135%, 0.143%   1.155%, 1.214%
Mutants                   28/30, 17/20     30/30, 17/20     28/30, 19/20
Coverage, lines           100%             99.5%            99.6%
========================  ===============  ===============  =================================

The budget partition was 4784284's 14,969.9 um2 and 25.1% SLVT before the change. The
top's misses are five paths from ``pkt_in_meta`` into ``u_ingress.ingress_beat[513]`` to
``[517]``, whose registers sit on an early branch of the clock tree (leaf 132 at 393.7 ps
against a mean of 456.1 ps at SS), so sign-off's port skew check fails too (62.4 ps at SS,
44.1 ps at TT, against 40 ps)::

    fail setup/func/SS: -0.007466 ns (at least 0), pkt_in_meta[5] to
         u_ingress.ingress_beat[517]$_DFF_P_/D; 5 of 17789 endpoints miss, by 0.02628 ns in all
    fail port_skew/func/SS/clk: 0.062389 ns (at most 0.04), u_ingress.ingress_beat[516]$_DFF_P_/CLK
         at 0.3937, mean 0.4561; 7 of 529 port registers over

The top's RTL is the same as in 42b2cf9's run, and its outline is 0.216 um narrower. Flat
timing gives the same -7.5 ps at SS and +11.2 ps hold at FF.

The testbench's record limit was first raised to 131,072 to hold the floods in one run. The
testbench is one of the specification's locked files, so sign-off's lock check failed on it
in the project's home, while the whole runs, made in fresh clones outside it, showed the
lock as not applicable and ran their bench with the raised limit. The limit went back to
32,768 and the floods were spread over runs that have room (3ec4c1a).

Top closure
-----------

The clock tree step pulls a leaf buffer whose port registers come more than 15 ps after the
tree's mean arrival one stage up, beside its parent. In 3e357ca's layout it moved
``clkbuf_leaf_132_clk``, 16.9 ps late by the placement estimate, beside
``clkbuf_9_1__f_clk``, whose long wire took far more time than that, so the leaf's seven
ingress registers came 71.3 ps early by the estimate and 62.4 ps early after routing. The
narrower budget partition had moved the tree's leaves, and in 42b2cf9's layout no such move
overshot. The step now measures each leaf's port registers after the moves and takes back a
move that leaves them further from the mean, trying it both ways with the other moves in place,
because a leaf that joins its parent's input net also slows that net for the leaves that
stay (d5fd1f7). In 3e357ca's layout it keeps 18 of the 19 moves and leaves leaf 132 in place,
17.2 ps late by the estimate::

    cts: clkbuf_leaf_132_clk left in place, 17.2 ps from the mean, beside clkbuf_9_1__f_clk -71.3
    cts: 18 leaf buffers moved up, port registers -17.2 to 46.5 ps from the mean of 494.5 ps at SS

The top was first redone from its clock tree on 3e357ca's partitions and placement, and
``signoff run --only slack,clocks,electrical`` passed on it (top-cts18). The whole run of
d5fd1f7 (``make signoff SIGNOFF_ARGS=--record``, fresh clone, one call) then passed all 19
steps in 114 minutes, with SIGNOFF PASS at every level. The partitions' figures equal
those of lane-rec17 and budget-rec17.

=============================  ==========================  ==========================
Top figure                     top-rec17 (3e357ca)         top-rec18 (d5fd1f7)
=============================  ==========================  ==========================
Verdict                        SIGNOFF FAIL                SIGNOFF PASS
Setup at SS                    -7.5 ps, 5 endpoints        +33.3 ps
Hold at FF                     +11.1 ps                    +9.0 ps
Port skew, SS and TT           62.4 ps, 44.1 ps            20.9 ps, 9.2 ps
Flat timing, func at SS        -7.5 ps setup               +19.5 ps setup
Flat timing, func at FF        +11.2 ps hold               +9.1 ps hold
Hold and delay cells           1,187                       1,128
Power at the workload          164.98 mW                   165.01 mW
Static IR drop                 1.155%, 1.214%              1.155%, 1.214%
=============================  ==========================  ==========================

The worst setup path at SS is now inside the drop counters
(``u_counters.count[228]`` to ``count[239]``), and the worst hold path at FF runs from a
delay-line write register into its macro. The clock level check puts the lanes' registers
11.2 to 15.3 ps and the budget partition's 0.6 ps before the top's mean at SS. That run's
bench, mutant and coverage checks ran on the cases of d5fd1f7, before the segments for the
seventh review's cases and for top mutant 1 were added, so its top mutant figure (28/30 and
19/20) still counts mutant 1 as a survivor.

Not checked: free cycles spaced unevenly, ticks longer than 4 cycles with these floods, and
floods of packets that may insert.
