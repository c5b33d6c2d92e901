Interface faults mended in the RTL
==================================

Six faults against "pepino-qpv interface" were mended in the RTL and laid out once, at every
level, on the 0.8 ns design. Each mend has a test that fails on the RTL before it (commit
03cea47) and passes after it. Runs named here are rows of runs.csv. The whole run is the
``make signoff SIGNOFF_ARGS=--record`` named in the section Whole run.

Faults and tests
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 33 33

   * - No.
     - Fault
     - Mend
     - Test, on 03cea47 and on the mended RTL
   * - 1
     - A valid-low cycle among the first three beats ended the window, so later headers counted as outside it and the packet was Malformed
     - The window takes beats as they arrive, up to three valid-low cycles, and the extractor's stages run when a beat arrives. The lane's result comes *g* cycles later, and the top holds it in its capture register until cycle 25. The three alignment registers went, so the latency stays 34
     - Run ``protocols`` (gapped Initials with tokens, then short headers from the same sources): 73 mismatches, then pass. Lane testbench ``lane_gaps`` (1 to 3 valid-low cycles after beat 0, beat 1 or both, 4 cycles, start beats inside the window): 214 mismatches in 182 results, then pass
   * - 2
     - Below ``TICK_CYCLES`` 10 no kick-out move started, and due steps past 16 were dropped
     - A kick-out move and a due step that both wait go in turn, and up to 513 due steps are kept
     - Run ``table_fill``, segment of nine sources in one bucket pair at ``TICK_CYCLES`` 4: ``TABLE_ENTRIES`` 7 and ``STASH_ENTRIES`` 1, then 8 and 0
   * - 3
     - A committed ``SEED`` never took effect, since the clear after a core reset ran before the reload
     - The budget partition stays in reset until the reload after a core reset has finished, so its clear latches the reloaded seed
     - Run ``reset_core``, segment of the new seed: the short header from the colliding source dropped as not validated, then forwarded
   * - 4
     - One bank read by requests in every cycle held the whole sweep
     - The sweep keeps a row position for each bank, a step gives way after 4 cycles of waiting, and a step's write shares a cycle with the next read on the same bank
     - Run ``idle_wrap``, last segment (a flood leaving one cycle in 24 free on the source's banks, ``TICK_CYCLES`` 4): the source's 4,900-byte fragment dropped over budget, then forwarded
   * - 5
     - With four SipHash units a result carried the next packet's fields
     - For four units only, the message builder keeps a copy of the start beat's fields from the cycle before ``fields_valid``
     - Lane testbench ``lane_rate`` (four units, start beats 3 cycles apart): 546 mismatches in 243 results, then pass
   * - 6
     - A short core reset during a core read made the core take the request again and reload ``read_value``
     - The core side of the read handshake is reset by the ring reset alone, through its own synchronizer, and a request is taken only while the acknowledge is low
     - Run ``reset_core``, two segments with a core reset during a counter read and a ``TABLE_ENTRIES`` read: 0 returned where 0x0025 and 0x0005 were due, then pass

The sign-off bench holds at most twelve runs, so each new scenario is the last segment of an
existing run, started after a core reset with the registers back at their reset values. The
earlier segments of each run are the same records as before. The lane testbench
(``tests/qpv_lane_tb.sv``, ``make lane-bench``) runs in both simulators with three and four
units and is a CI step. Its verdict is also seen to fail on a case with one wrong class
(``make lane-bench-bad``).

What failed on the way
----------------------

* The mended engine freed a stash entry one pass early in ``table_fill``. The stash step of an
  aging pass had run early while a bank was busy, and a kick-out move then carried the aged
  entry into a bucket that the same pass visited later, which aged it a second time. A move
  out of the stash now waits, in that case only, until the sweep has visited its target
  bucket.
* ``table_fill`` sent its ``AGE`` change at tick 202, inside the aging pass 0, although the
  case meant it for after that pass. The earlier engine happened to visit the idle source's
  bucket before the change, the mended one after it, which the interface allows. The case now
  sends the change after the idle it follows.
* The lane testbench printed ``LANE BENCH FAIL`` after each pass, because Verilator runs on
  past ``$finish`` to the end of the time step. The verdict now has one branch, and a run
  fails on any such line.
* Synthesis of the mended budget partition sized it at 15,211 um2, over its die goal of
  15,130 um2. At the highest effort it took 3,780 um2 of cells and a die of 14,959.3 um2.
* The budget partition's refill path behind the table read routed at -10.4 ps with repair
  held to RVT and LVT. With SLVT open to repair it routed at +28.3 ps.
* The top's north channel spare flops hung 85 um from a BUFx4 leaf, and sign-off's clock
  check read 67.5 ps of slew at TT against 60 ps (run top-pre15). A spare module more than
  40 um from its leaf buffer now gets a copy of that buffer beside it.
* The top's pin order from a floorplan-stage trial differed from the routed top's, because
  the trial's top was synthesized against the partitions' floorplan views. The table was
  renewed from the routed top.

Outlines
--------

The partitions are sized at their starting utilization from the mended netlists by the
floorplan scripts.

=================  ============================  ============================  ==========
Level              03cea47 (trial build)         Mended                        Goal
=================  ============================  ============================  ==========
``qpv_lane``       110.538 x 72.36 = 7,998.5     110.646 x 72.36 = 8,006.3     8,030
``qpv_budget``     152.496 x 98.82 = 15,069.7    151.794 x 98.55 = 14,959.3    15,130
``pepino_qpv``     401.692 x 196.04 = 78,747.7   401.206 x 196.04 = 78,652.4   81,950
=================  ============================  ============================  ==========

Synthesis gave the lane 25,475 cells and 3,994.2 um2 (25,367 and 3,986.8 um2 before), the
budget partition 24,727 cells and 7,926.7 um2 with its macros, and the top 15,387 cells.

Whole run
---------

``make signoff SIGNOFF_ARGS=--record`` of commit 106d22c ran in one call in a fresh clone
with ``build/`` empty at its start, and ended with 19 passed steps and none failed in 102
minutes. Its layouts took about nine minutes, and its sign-off runs 27 minutes at the lane
(lane-rec15) and 10 at the budget partition (budget-rec15). A trial sign-off of the first top
in the same build (top-pre15) passed slack, with +12.1 ps of setup and +12.5 ps of hold, but
failed the clock check:

::

    fail slew/func/TT: 67.507 ps (at most 60), spare_channelnorth_flop1/CLK; 4 of 6416 pins over

The fix (a129612) gives each spare module more than 40 um from its leaf buffer a copy of
that buffer beside it. Five modules got one: the two channel modules and three of the
egress modules. A top rebuilt with it from the clock tree on passed the slack, clock and
electrical checks (top-fix15) and was put in the run's build before the run's top sign-off.
That top passed sign-off, but the spare cell report, run again on it afterwards, counted the
new buffers as spare cells of a sixth type, because their names began with ``spare_``:

::

    spare_cells: pepino_qpv: modules without the whole mix: channeleast2 (buf 2 of 1); ...

Commit 69458cf names them ``clock_buffer_MODULE``. The top was rebuilt once more in the same
build, from the same netlist (the partitions untouched), and its sign-off (top-rec15b) and the
own checks that read the top (layout check, flat timing, clock levels, rail ends, scan shift,
spare cells) ran again on it. The top's figures below come from top-rec15b.

======================  ===============  ===============  ===============
Figure                  ``qpv_lane``     ``qpv_budget``   ``pepino_qpv``
======================  ===============  ===============  ===============
Setup at SS             +29.8 ps         +28.3 ps         +10.9 ps
Hold at FF              +9.0 ps          +10.3 ps         +12.4 ps
Drop VDD, VSS           0.365%, 0.361%   0.116%, 0.138%   1.155%, 1.213%
Power at TT             5.35 mW          43.43 mW         164.56 mW
Leakage                 0.100 mW         2.164 mW         1.166 mW (own)
SLVT share              26.8%            23.6%            0%
Routed utilization      65.4%            58.8%
Clock slew at TT        32.2 ps          30.9 ps          35.6 ps
======================  ===============  ===============  ===============

The top holds 1,149 hold and delay cells (``make cell-classes``), 658 of them on the packet
inputs and 315 behind the partitions' outputs, against 1,580 in the grade before the mends.

Flat timing across both levels (``make flat-timing``) met setup by 10.7 ps at SS and hold by
10.3 ps at FF in the functional mode. The sensor's supplies drop 0.091% (``VDD_SNS``) and
0.605% (``VSS_SNS``). The top's channels are 11.90 um. Timing into the macros, the power and
the drop rest on the fakeregfile macros' typical-only views, so they are estimates.

Mutants
-------

After the whole run, two segments were added to ``table_fill``. In the first (eeda6f3)
floods make refresh steps give way while the pass's other banks are done. It catches budget
mutant 25 (a rotation that revisits a finished bank and ages its entries twice) for three of
the four loop copies that the mutant can hit; the fourth only retries the busy bank, which the
interface leaves free. In the second (11184b3) stash entries stuck at 16 moves meet an early
stash step with the two banks of way B at different rows. It catches top mutant 1 (the held
kick-out move compared with the other bank's sweep position), which lets one of nine sources
through where the design finds it over budget. Sign-off's lock, design, bench, coverage and
mutant checks then ran on f920c3d at every level (runs lane-fn15, budget-fn15 and top-fn15).

======================  =================  =================  =================
Figure                  ``qpv_lane``       ``qpv_budget``     ``pepino_qpv``
======================  =================  =================  =================
Mutants, all            28 of 30           30 of 30           29 of 30
Mutants, control        17 of 20           18 of 20           19 of 20
Lines, branches         100%, 100%         99.2%, 98.8%       99.5%, 98.9%
======================  =================  =================  =================

Survivors:

* Lane 4 (the window's wait count held at 0), lane 106 of the control set (the window left
  open after a beat-1 stage that closes it) and lane 108 of the control set (the extractor's
  beat-1 chain reloaded in every cycle). The top's bench can send at most one valid-low cycle
  between two beats, and the top holds a lane's result until cycle 25 whatever its wait, so
  none of them shows at the top's ports. Each was planted by hand, and ``make lane-bench``
  failed on it in both simulators with three and four units (case ``lane_gaps``).
* Lane 6 (a round unit's packet clock inverted at the result's clock gate) and lane 93 of the
  control set (``initial_pending``'s hold path, visible only with ``test_mode`` high), the
  same kinds as before the mends.
* Budget 90 of the control set: the inverted input is the hold input of ``target_way``'s
  multiplexer, so the mutant only toggles the register while the engine is idle, and every way
  out of idle loads it before it is read.
* Budget 102 of the control set: ``uses_victim`` reloads in every cycle of a kick-out write
  instead of only in the data state, which changes only which slot a later kick-out move swaps
  with. The interface fixes the victim only for inserts.
* Top 90 of the control set: the count of cycles a sweep step waits on a busy bank before it
  gives way, which the interface leaves free.
* Top 29: bit 23 of the time base, which needs over 33 million cycles.

What is open
------------

* A flood that reads a bank in every cycle keeps the sweep from that bank's buckets, and a
  flood long enough to stretch passes past 1,024 ticks can let a stored entry's age wrap. The
  interface states it under Background work.
* No case runs a core reset while the ring domain is held in reset, so that branch of the
  ready control is not covered.
* Read from the RTL and not exercised by any case: an entry that the sweep has already aged
  in its bucket earlier in a pass and that a later insert then pushes into the stash can be
  aged a second time in the same pass, by the stash step or in the bucket that a kick-out move
  carries it to. The hold on kick-out moves covers only moves after an early stash step.
* ``signoff run --release`` has not run on this design.
