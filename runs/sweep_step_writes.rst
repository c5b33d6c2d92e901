Refresh sweep: requests never drop a step
=========================================

The engine of 62f68b8 kept exact ages only for floods that wrote nothing into a flooded
bank and left it free in one cycle in 40 with no stash entry waiting for a move. Four
patterns of legal traffic still left table entries unvisited for more than 4,096 ticks:

* A source that is not stored and finds no room, sending a packet that may insert every 4
  cycles, met every attempt of the steps of its two buckets between their read and their
  write. Such a request dropped the step, because it might insert into any slot, and a step
  dropped twice in a row was passed over for the pass.
* A kick-out move into a flooded bank took turns with the steps, and while it waited a
  finished write did not chain the next read, so a flooded bank's step needed two free
  cycles. One free cycle in 48 gave 341 free cycles in 4,096 ticks for 256 steps.
* Charges that write slot 0's macro of a flooded bank fell in the bank's free cycles, since
  a step wrote a word only in a cycle in which no request read the bank. The step waited
  for slot 0, the pass passed the bank over, and the bank moved on by one bucket a pass.
* A bank whose round the turn of busy banks split between two passes aged only on the
  passes that visited each bucket, so with ``AGE_SHIFT`` 1 a bucket could be visited only
  on passes that do not age.

Mend
----

The budget engine changed in three commits (cd6a091, b9e684c and 5eb6e0f):

* A bucket step writes each occupied word as soon as its refill is done. A word waits only
  while the lookup writes its macro or a request reads the step's own row, so a flooded bank
  needs a free cycle only for the step's read. The refill starts with the slot that last
  waited for the lookup, and the lookup leaves that macro free four or five cycles after the
  step's read.
* Requests never drop a bucket step. A slot that a request in flight matches, or that the
  lookup writes in the step's row after the step's read, is left to that request. A request
  that read the row before the step's write and writes after it refills from the older word,
  which gives the same budget. An expiring word is written as zeros only while no request
  for its bucket is at cycles 28 to 31, and otherwise written refreshed.
* While steps are due, a kick-out move takes its turn only when its bank was free in the
  cycle before (a registered flag).
* The pass-over of a late pass comes at 3,584 ticks and only at a step's read. A step holds
  its words until they are written, and one held at its write for 256 cycles leaves its
  bucket for the next pass.
* Every aging pass leaves each bank one aging round owed, which the bank's next round takes
  at its bucket 0.

The eighth review of the changed plan found fault 46 in the first form of the mend, in which
a step still gave way at its write: two absent sources reading one row of each of two
banks in every cycle kept both banks from every later bucket. 5eb6e0f mends it. The
review's other faults are in the design review, rows 47 to 53, and three of them stay open
with the reason for each.

Area
----

The first form counted each bank's rounds in four 16-bit counters and selected the refill's
age through an adder. Synthesis put the budget partition past its die goal, and the round
counters and slot select were replaced by eight flops of owed rounds and two slot
registers. Figures of the synthesis and floorplan stages (budget core at 52%):

=========  ======  =========  =================  ==========  ======================
RTL        Cells   Cell area  Die (um)           Die (um2)   Synthesis slack (60 ps)
=========  ======  =========  =================  ==========  ======================
162b8b6    25,244  3,833 um2  152.33 x 98.82     15,053.3    -61.9 ps
cd6a091    26,160  3,949 um2  153.47 x 99.63     15,290.2    -44.4 ps
b9e684c    25,185  3,828 um2  152.28 x 98.82     15,048.3    -50.3 ps
5eb6e0f    24,682  3,796 um2  151.96 x 98.55     14,975.7    -57.9 ps
=========  ======  =========  =================  ==========  ======================

The rows of cd6a091 and b9e684c were synthesized on 8 threads, the others on the flow's 4.
The die of cd6a091 lies past the goal of 15,130 um2.

Tests
-----

Five new flood cases in tests/cases/floods follow the four patterns with sources charged to 0
bytes and probes at 5,000, 7,000, 9,000 and 11,000 ticks after the charge, each a later
fragment of 200 bytes less than its ticks, which must be forwarded. The four former listed
misses ``no_room_repeats``, ``flood_slot_writes``, ``flood_stash_moves`` and
``aging_parity`` join them, and ``make bench-floods`` runs all nine. A run holds at most
32,768 records, so the 47-in-48 floods start 8,000 ticks before the last probe.

=============================  ======================================  ===================
Case                           162b8b6                                 5eb6e0f
=============================  ======================================  ===================
``floods_no_room``             BENCH FAIL, all four probes dropped     BENCH PASS
``floods_stash_moves``         BENCH FAIL, probe 4 dropped             BENCH PASS
``floods_slot_writes``         BENCH FAIL, probes 2 to 4 dropped       BENCH PASS
``floods_slot_writes_half``    BENCH FAIL, all four probes dropped     BENCH PASS
``floods_slot3_writes``        BENCH FAIL, probes 3 and 4 dropped      BENCH PASS
The four former misses         BENCH FAIL                              BENCH PASS
``flood_held``                 BENCH FAIL 2 mismatches                 BENCH FAIL 2
                                                                       mismatches
=============================  ======================================  ===================

The five new cases hold 11,157, 31,335, 31,383, 22,262 and 31,587 records.

Four segments of the sign-off bench were aimed at the old rules and now follow the new
ones: ``partial_refresh`` (a request that takes slot 0 as its victim after the step's read,
with slots 1 to 3 written), ``sweep_write_stall`` (a step held at its write by reads of its
own row with nothing written, and one held by the lookup's writes of its last word's macro,
each passed over after 256 cycles and resumed at the next row, and no give-way while held),
``stash_turn`` and ``pass_cut`` (moved to the 3,584-tick pass-over). Scratch copies of the
engine with one rule taken back each failed a segment: ``PASS_LATE`` at 3,072 fails
``stash_turn`` and ``pass_cut``, writes that wait for the whole bank fail
``sweep_write_stall``, writes that ignore reads of the step's row fail it and
``partial_refresh``, a step resumed at its own bucket after a write with nothing written
fails ``sweep_write_stall`` (packet 3254 forwarded where over budget was due), and a
restored give-way fails it with 3 mismatches. These copies are not part of the project.

Longest waits
-------------

A probe in a scratch build, not part of the project, printed every bucket visit of the
engine of 5eb6e0f. Cases of the shape of ``floods_stash_moves`` and
``floods_slot_writes`` were written by a scratch generator with other flood periods.

=============  ==================================  ===================
Free cycles    Two flooded banks, stash moves      Charges into slot 0
=============  ==================================  ===================
1 in 48        3,764 ticks (longest pass 3,531)    2,857 ticks
1 in 52        4,495 ticks (one pass-over)         2,939 ticks
1 in 56        4,704 ticks                         3,039 ticks
1 in 64        5,276 ticks, BENCH FAIL             3,265 ticks
=============  ==================================  ===================

The longest wait is across the pass in which the flood begins. The interface therefore
gives one free cycle in 48 as the bound. In ``floods_no_room`` and the half-rate case the
longest wait was 1,218 and 1,339 ticks.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` of commit b16cc02 in a fresh clone passed all 19 steps
in 80 minutes. The layout's pin order tables were renewed from a stand-alone build of the
same commit beforehand (e7c3db2), and the whole run built the same tables.

::

   SIGNOFF PASS qpv_lane: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS qpv_budget: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS pepino_qpv: 29 passed; not applicable: lock, frozen, antenna, faults, record
   flat: setup slack 24.6 ps in func at SS
   flat: hold slack 11.5 ps in func at FF
   19 passed, 0 failed

==================  ==============  ==============  ==============  ==============
Figure              budget-rec18    budget-rec19    top-rec18       top-rec19
==================  ==============  ==============  ==============  ==============
Setup at SS         +32.7 ps        +25.4 ps        +33.3 ps        +24.5 ps
Hold                +8.0 ps         +8.6 ps         +9.0 ps         +13.0 ps
Die                 15,053.6 um2    14,975.3 um2    78,758.3 um2    78,684.2 um2
Placed cells        30,304          29,925          21,573          21,258
Power               43.48 mW        43.45 mW        165.01 mW       164.54 mW
IR drop, VDD        0.135%          0.120%          1.155%          1.156%
SLVT share          30.9%           25.5%           0%              0%
==================  ==============  ==============  ==============  ==============

The lane's layout and figures are those of lane-rec18. The CI dry run of 23b5191 passed 22
steps in 18 minutes 8 seconds, with mutants lane 28/30 and 17/20, budget 28/30 and 15/20 and
top 29/30 and 18/20, and line coverage of 100%, 99.0% and 99.4%.

Mutants
-------

Sign-off's mutant check of the budget partition catches 28 of 30 and 15 of 20 control
mutants. A run with the nine flood cases as an extra bench of the budget partition
(budget-fn19b) left the same seven survivors, so the extra bench was not kept. Survivor 10
changes the reset value of the flag that marks a pass's first cycle, which changes nothing,
and survivor 90 inverts the held step way while the engine idles, where nothing reads it.

Not checked
-----------

Of the three exceptions that the interface lists, two have listed misses that fail on
b16cc02: ``stash_gap`` (stash visits 4,326 ticks apart) and ``victim_stamp`` (a victim moved
to the stash with its stamp of 4,398 ticks earlier, both ``make bench-misses``). No case holds
a step at its write by a flooded row or macro for longer than 4,096 ticks. Each exception was
found by reading the RTL against the review's cases.
