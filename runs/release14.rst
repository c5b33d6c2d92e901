Speed grade at 1.25 GHz for release 1.4
=======================================

Release 1.4 runs the functional clock at 0.8 ns and folds release 1.3's ``CONTROL`` register
into the RTL. Every level was synthesized, placed and routed afresh. Runs named here are rows
of runs.csv. Trial layouts ran in ``build/`` of the working tree at the commit named, with four
router threads, and the whole run is the clean ``make signoff SIGNOFF_ARGS=--record`` named in
the section Whole run.

Timing plan against the result
------------------------------

The first synthesis and placement at 0.8 ns took release 1.3's RTL with only the clock
changed (commit 42d15a2), and trial g0 took it through routing. The rows for 1.4 are the
trial build t2 of 1ce8ea5, whose whole run is below. Worst setup at SS, from each stage's own
report (synthesis and placement with ideal clocks):

=================  ==================  ==================  ==================
Stage              ``qpv_lane``        ``qpv_budget``      ``pepino_qpv``
=================  ==================  ==================  ==================
Synthesis, 1.3     -171.5 ps           -112.2 ps           -15.6 ps
RTL at 0.8 ns
Placement, 1.3     -96.7 ps            -86.1 ps            -25.9 ps (scan
RTL at 0.8 ns                                              inputs)
Clock tree, 1.3    -161.6 ps (round    -96.7 ps (stash     -105.6 ps (scan
RTL (trial g0)     gate enable)        gate enable)        inputs)
Routed, 1.3 RTL    -162.2 ps           -94.4 ps
(trial g0)
Synthesis, 1.4     -5.1 ps at 70 ps    -38.6 ps at 60 ps   -88.4 ps at 70 ps
                   of uncertainty      of uncertainty      of uncertainty
Placement, 1.4     +20.2 ps            -1.4 ps             +14.2 ps
Clock tree, 1.4    +6.8 ps             +7.2 ps             +18.4 ps
Routed and ECO     +8.9 ps, hold       +5.6 ps, hold       +20.3 ps, hold
stage, 1.4         +12.1 ps            +13.6 ps            +14.2 ps
=================  ==================  ==================  ==================

The groups that missed at the first placement, as ``scripts/unit_timing.tcl`` reads them:

==============================  ==========  ========  ==================================
Unit                            Worst       Ends      Fix
==============================  ==========  ========  ==================================
``g_unit.u_unit`` (lane)        -96.7 ps    1,194     state gate enable, Sklansky sums
``u_result`` (lane)             -96.3 ps    83        split fold
``u_extract`` (lane)            -88.1 ps    258       token position, IPv6 walk
``bud_stat_entries`` (budget)   -86.1 ps    12        reset kept out of the selects
``u_lookup`` (budget)           -82.6 ps    677       one-hot row image, hash moved,
                                                      at-cap level moved to cycle 26
``u_engine`` (budget)           -79.8 ps    134       stash read by registers
``g_macro.u_sram`` (budget)     -76.6 ps    446       hash moved ahead of the request
                                                      register
==============================  ==========  ========  ==================================

The plan lists each RTL change with its synthesis slack. The lane's worst path at the first
synthesis was not its SipHash round but a round unit's state gate enable, which waited on
the token decode. Synthesis judged it 130 ps late by its own layout estimate, more than 15%
of the clock, and then built the whole lane without aiming at the clock, so every group of
the lane read 100 to 170 ps short. Opening the gate on a registered condition took the lane
from -171.5 to -6.1 ps alone. The first clock tree of the release 1.3 RTL showed the same
kind of path in both partitions: a clock gate's enable, launched from registers 100 to
150 ps later in the tree than the gate's own clock (``g_unit[2].u_unit.u_state_gate`` at
-161.6 ps, ``g_stash[3].u_word_gate`` at -96.7 ps).

Synthesis meets its own estimate to the picosecond and spends the rest on area. The lane
synthesized at +3.4 ps routed at -2.9 ps (TNS -5.2 ps), so synthesis now sees 40 ps more
setup uncertainty than the SDC, and the lane routed at +8.9 ps with 217 more cells. The budget
partition at 40 ps met the tool's floor on its whole-cycle multiplies and routed at -10.9 ps
(TNS -72.3 ps, 36 ends). At 30 ps it routed at +3.1 ps, and at 20 ps at -16.5 ps. It keeps
30 ps. Two repairs in the router did not help there: SLVT cells allowed to setup repair in
the ECO stage left the same -10.9 ps, and letting repair spend more area per period made the
routed partition worse (-26.3 ps, TNS -288.8 ps).

Area
----

Cell area by unit from synthesis (``make unit-cells``), release 1.3's base netlist at 1.0 ns
against the grade's at 0.8 ns:

=================================================  =========  =========
Unit                                               1.3 um2    1.4 um2
=================================================  =========  =========
Lane: round units and message builder              1,872.9    2,084.8
Lane: field extractor                              793.2      926.7
Lane: finalization, tag compare, result            562.5      652.5
Lane: header window, input registers, drivers      748.4      748.2
Lane, total                                        3,977.0    4,412.2
Budget: at-cap test                                881.7      1,067.0
Budget: row image, compare, patch, slot choice     584.6      576.5
Budget: hash, refill, charge, write, reply         323.7      498.8
Budget: background engine                          618.9      750.6
Budget: stash                                      383.3      391.8
Budget: macro write data and enables               219.4      205.1
Budget: request, configuration, status             154.1      107.3
Budget, total                                      3,165.6    3,597.0
Top, total                                         2,461.4    2,467.0
=================================================  =========  =========

The floorplans size each partition at its starting utilization from this area. With RVT and
LVT the lane's die grows from 7,949.2 to 8,744.5 um2 (115.668 x 75.6 um) and misses its goal
of 8,030 um2. Four attempts at its area, each routed through the ECO stage:

=================================================  ======  =======  ================  ======  =====
Lane netlist                                       Cells   Die um2  Routed setup      Util.   SLVT
=================================================  ======  =======  ================  ======  =====
RVT and LVT, 40 ps of synthesis margin             30,008  8,744.5  +8.9 ps           63.6%   0%
SLVT allowed in synthesis, 40 ps                   27,310  8,236.9  +6.3 ps           67.1%   5.1%
SLVT allowed in synthesis, 20 ps                   26,976  8,179.0  +6.2 ps           68.4%   4.1%
SLVT, highest effort, 40 ps, repair within SLVT    25,367  7,998.5  +29.5 ps          65.4%   27.9%
=================================================  ======  =======  ================  ======  =====

Synthesis put 29.4% of the cells in SLVT in the second and third attempts, but layout repair,
which could not pick SLVT, swapped most of those it resized for larger RVT and LVT cells. The
third broke the layout check's limit of ten points of utilization over the start. The fourth
attempt changes both causes. Synthesis runs at the tool's highest effort, which took the die
from 8,236.9 um2 at the default effort to 8,022.0 um2 at high and 7,998.5 um2 at the highest
(3,986.8 um2 of cells), and repair may resize within SLVT. Without SLVT the highest effort
gave 8,385.3 um2. On the same netlist at high effort (die 8,022.0 um2), repair barred from
SLVT routed at -1.2 ps and 67.3%, and repair within SLVT at +17.7 ps and 64.6%. The fourth
attempt is the lane of release 1.4, at 110.538 x 72.36 um, and its die goal has left the
pending list. It routed with 12.1 ps of hold slack, and its SLVT share is 18.4% after
synthesis and 27.9% after routing. The utilization of the first attempt is that of the clean
run of 2dd5648, and the fourth attempt's figures are from its trial build. The budget
partition's die is 15,069.7 um2 (152.496 x 98.82 um) against 15,130 um2.

Port registers at the top
-------------------------

The clock tree stage moves the leaf buffer of every port register more than 15 ps after the
mean one stage up. On the first 0.8 ns top (partition views from placement) 22 moves took the
port registers from -15.4..+38.5 ps to -12.8..+23.6 ps of the mean. On the routed partitions'
views 20 moves left them at -14.9..+47.3 ps, because seven moved ``BUFx8`` leaves loaded their
new net. Sign-off's clocks check of that top (trial t1) read 41.7 ps at SS, 45.4 ps at TT and
47.3 ps at FF on the egress registers against 40 ps. Three further trials made it worse:
three passes that moved leaves again went to -94.4..+60.8 ps with leaves moved back, one move
each to -14.9..+47.3 ps, and stronger leaf and feeding buffers to -17.4..+70.5 ps. The egress
registers are listed under ``[[timing.offset]]`` with their reason, and their output paths are
timed with their own late clock.

Vt mix and added cells
----------------------

From each level's final DEF in the clean run of 2dd5648 (``make check-top``, ``make
cell-classes``), beside release 1.3's base layouts rebuilt from ed26b9e. The Vt shares count
every standard cell but taps, fill and decaps, spares included:

==============  ===============  ===============  =============  ================  ================
Level           RVT / LVT 1.3    RVT / LVT 1.4    Hold cells     Repair cells      Placed cells
                                                  1.3 / 1.4      1.3 / 1.4         1.3 / 1.4
==============  ===============  ===============  =============  ================  ================
``qpv_lane``    59.3% / 40.7%    44.0% / 56.0%    198 / 171      11,166 / 11,726   30,332 / 34,699
``qpv_budget``  55.7% / 44.3%    36.7% / 63.3%    31 / 17        12,202 / 16,705   27,316 / 32,918
``pepino_qpv``  90.9% / 9.1%     90.9% / 9.1%     1,292 / 1,580  4,545 / 6,055     20,340 / 21,292
==============  ===============  ===============  =============  ================  ================

No level has an SLVT cell in either release. Placed cells leave out taps, fill, decaps,
macros and spares. The partitions moved a sixth to a fifth of their cells from RVT to LVT, as
synthesis and repair met the shorter clock, and repair buffers and resized cells are the
largest class that layout adds at 0.8 ns. The top's hold and delay cells rose from 1,292 to
1,580, and the pending row keeps the aim of 600. The top's repair cells rose from 4,545 to
6,055. That count moves with placement: the tops of 532e41b, 19422bd and 2dd5648, which differ
only in their spare modules, held 20,900, 20,595 and 21,292 placed cells, and trial t2 held
4,921 repair cells.

Power grid
----------

At 0.8 ns each delay-line macro draws 8.9 mW, and on release 1.3's grid the top dropped 1.611%
on ``VDD`` and 1.590% on ``VSS`` (trial grid-ir-before). With the delay line's wider M5 and its
M6 and M7 at 1.35 um the trial grid-ir-after gave 1.123% and 1.218%, with the partitions
counted at their Liberty power only, since neither had a whole run then. The budget partition
went from 0.131% and 0.173% to 0.128% and 0.135% with its strap offset taken from its rows.
The plan derives the grid. ``make rail-ends`` gives the longest rail end past its last via:
in the lane 0.780 um in release 1.3, 5.016 um in the whole run and 0.492 um with the east pair
(trial lane-grid14); in the budget partition 2.622 um before and 1.020 um after; at the top
4.596 um before and 2.292 um after, with no clock buffer on a long end after. The whole run's
drop: lane 0.350% on ``VDD`` and 0.438% on ``VSS``, budget partition 0.129% and 0.147%, top
1.079% and 1.229% at the delay line, sensor pair 0.686% and 0.088%.

Power by class
--------------

Power is that of the testbench's workload at TT in each level's sign-off run, 16,264 cycles
carrying 1,567 packets, so 16,264 ns at 1.0 ns and 13,011 ns at 0.8 ns. Release 1.3's
figures come from ``signoff run --only power`` on a rebuild of ed26b9e's base layouts (runs
lane-pow13, budget-pow13 and top-pow13), which give the same totals as its record. The top's
own power leaves out the partitions, which its whole run adds. In mW:

==================  ========  ========  ========  ========  ========  ========
Class               Lane      Lane      Budget    Budget    Top       Top
                    1.3       1.4       1.3       1.4       1.3       1.4
==================  ========  ========  ========  ========  ========  ========
Clock network       1.006     1.232     1.503     2.070     3.171     3.967
Registers           2.309     2.933     2.664     3.622     7.526     9.488
Logic               0.775     1.086     0.477     0.666     4.066     5.307
Macros              0         0         35.721    36.134    70.074    82.400
Total               4.090     5.251     40.365    42.492    84.837    101.162
Internal            2.758     3.502     5.003     6.661     56.605    70.943
Switching           1.315     1.724     1.282     1.739     6.967     8.952
Leakage             0.017     0.025     2.080     2.091     1.165     1.168
==================  ========  ========  ========  ========  ========  ========

The internal, switching and leakage rows count the cells' and macros' Liberty power. The
totals add the specification's fixed 2 mW a macro (32 mW in the budget partition, 18 mW in
the delay line) and the sensor's 2.1 mW, which do not scale with the clock. The block, with
four lanes, draws 141.56 mW at 1.0 ns and 164.66 mW at 0.8 ns.

The workload takes the same cycles at both clocks, so the energy that switches per packet
stays close and the power of each class rises by up to the clock ratio of 1.25. The clock
network rises 22% in the lane, 38% in the budget partition and 25% at the top, and the
registers 27%, 36% and 26%. Logic rises more, 40% in both partitions and 31% at the top,
since repair added 11,726, 16,705 and 6,055 cells. The delay-line macros rise from 7.55 to
8.93 mW each, of which the fixed 2 mW does not change. Leakage follows the Vt mix and the cell
count: the lane's rises from 0.017 to 0.025 mW with its added cells and the LVT that repair
chose, and the macros' leakage, the largest part at the other levels, does not change.

Energy per packet over the workload, for the whole block:

==========  ========  ===========  ===========  ===============
Clock       Power     Workload     Energy       Per packet
==========  ========  ===========  ===========  ===============
1.0 GHz     141.56    16,264 ns    2,302.3 nJ   1.469 nJ
1.25 GHz    164.66    13,011 ns    2,142.4 nJ   1.367 nJ
==========  ========  ===========  ===========  ===============

The energy per packet falls 7% at the faster clock, because the fixed macro allowances are
spent over a shorter run. Without them the cells and macros use 0.929 nJ a packet at 1.0 GHz
and 0.935 nJ at 1.25 GHz.

Mutants and their survivors
---------------------------

Each level's mutants are drawn from its own RTL, so the grade's draws differ from release
1.3's. With the case files of this release, sign-off's function checks caught:

==============  ===========  ===========  ===========  ==============================
Level           All, 1.3     All, 1.4     Control,     Run
                                          1.3 / 1.4
==============  ===========  ===========  ===========  ==============================
``qpv_lane``    26 of 30     28 of 30     20 / 19      mut_lane_final
``qpv_budget``  30 of 30     30 of 30     18 / 19      mut_budget
``pepino_qpv``  29 of 30     29 of 30     18 / 19      mut_top
==============  ===========  ===========  ===========  ==============================

Cases were added for survivors that a packet or a register access can reach. The
``protocols`` case sends IPv6 frames whose fixed or extension header names next header 145
at every slot, with and without a VLAN tag, and server-port neighbours with the UDP header
at bytes 130 to 174 (lane 16 and 18). The ``ring_config`` case reads ``PACKETS`` while a
packet is counted during the core read request (top 22). The ``charges`` case catches the
budget partition's five (section What failed on the way).

These survivors stand, and none can be caught through the locked testbench:

* Lane 5 inverts a round unit's packet clock at the result's clock gate. The RTL bench
  captures settled data on either edge, so only a timed gate-level run could show it.
* Lane 7 holds ``in_valid`` at 1 in the header window's start test. The lane raises
  ``in_take`` only with an accepted start beat, and the trunk registers set and clear take and
  valid together, so the lane never sees one without the other.
* Lane 94 (control) holds ``u_extract.initial_pending`` in its hold path at 0 when ``at6`` is
  low. The register is read only while ``fields_valid`` is high, one cycle after ``at6``, so in
  mission mode every read is the same. With ``test_mode`` high the round units' clock gates
  open every cycle and ``lane_res_class`` would differ, but the bench holds ``test_mode`` at 0.
* Top 29 holds bit 23 of the time base's next value at 0 at a wrap. The time base clears only
  at reset, so this needs ``now`` past 2\ :sup:`23` ticks, at least 33.5 million core cycles at
  the shortest tick, about a thousand times the longest case.
* Budget 100 (control) holds the engine's read request to the macros high outside its read
  state. The extra reads go only to a bank that the lookup does not read in that cycle, the
  lookup takes a bank's data only in the cycle after its own read, and the engine loads its
  row image only in its data state, from its own read. As read from the RTL, the mutant
  changes the macros' read activity and nothing seen at the ports.

This survivor can be caught, but no case in this release does it:

* Top 95 (control) stops the engine's victim flag from loading on a kick-out move, so the
  flag keeps the previous move's value and the victim counter advances on the wrong moves. It
  acts only after two kick-out moves, the first into a partner bucket with a free slot and a
  later one into a full bucket, where another slot is moved to the stash. That is seen at the
  ports only if the different placement changes a later charge or reply. The top's cases were
  not checked for such a sequence.

What failed on the way
----------------------

* The ``ring_config`` run failed at 0.8 ns with four mismatches, because the model counted
  ten core cycles a ring cycle. The model now converts ring cycles at the ratio of the periods.
  A margin that scaled the commit's landing window with it shifted the ``table_fill`` case's
  idle-entry step so that its premise failed (one mismatch), and that margin is counted in core
  cycles again, as the interface states it.
* The floorplan check stopped tracing a lane chain at its 535th flop, where repair had put a
  ``CKINVDCx20`` on the scan path. The check now passes inverters of that kind.
* CI took 27 minutes with the three function checks in a row. They run side by side now, and
  the dry run of 1ce8ea5 took 13 minutes 40 seconds.
* The budget partition's mutants fell to 25 of 30 (the CI dry run of 1ce8ea5). Survivors 1 and
  8 sit in the at-cap carry-save step that moved to cycle 26, and need a rate of 8,192 or more
  or a budget within 4 bytes of the cap at an at-cap replacement. Survivors 11, 15 and 26 need
  cases of their own. A change that removed the condition of survivor 15 from the engine was
  taken back, because the design is not changed to remove a mutant. The ``charges`` case now
  drives each of them (run mut_budget, 30 of 30): eight holders one byte short of the cap at an
  odd rate with a tick between cycles 26 and 27 (1 and 8, of which 1 needs bit 13 of the rate
  clear, not a rate of 8,192), a hit on an entry that a failed packet two ahead charged without
  a write (11), a refresh step passed over after a partial write (15), and a kick-out move held
  back by a write in slot 2 of its macro (26).
* The lane's timing audit, which sign-off's sdc, exceptions, clocks and constrained checks
  share, traces every input of a level on its own once the parasitics are read. In the lane
  each trace took about 1.3 s (1,201 inputs, two passes), since the SipRound and extractor
  cones hold some 11.9 million arrivals against 0.39 million in the top, and the audit ran past
  sign-off's 60-minute time-out. The lane's configuration now doubles its time-outs
  (``patience = 2``). The budget partition's traces took 0.47 s and the top's 0.15 s.
* Flat timing read -2.3 ps at SS on the egress outputs of trial t2 while the top's own
  sign-off passed them. Sourced on the flat design, the SDC's helper took the mean clock arrival
  over every register of the block, and the lanes' trees end 10 to 15 ps before the top's, so
  the ports were timed against a reference that the top was never given. Flat timing now reads
  the SDC that the top's sign-off run wrote for each mode and corner, reference register
  included, and the same trial read +11.2 ps.
* The cut setup from the scan inputs in mission mode made them asynchronous inputs for the
  crossings check, which found 28 crossings into the partitions' scan inputs on trial t2. They
  are listed as static, with the reason that no scan flop selects its scan input in that mode.
* The two earlier clean runs of this release were stopped during their top layout, once the
  checks above had been found on trial t2, so that the recorded run starts from the fixed commit.
* The routed top of the first 0.8 ns layout had three M8 spacing markers between the sensor
  pair's straps, which the wider lanes brought 0.35 um apart, and three trunk pins at up to
  364 ps of slew. The grid keeps the two nets 1 um apart and the ECO stage repairs slew.

Whole run
---------

The clean ``make signoff SIGNOFF_ARGS=--record`` of 2dd5648 started at 04:52 with ``build/``
empty in a fresh clone and ended at 07:48, after 176 minutes, with 18 passed steps and one failed. It built every level in 11 minutes (lane 135 s, budget
partition 173 s, top 357 s), passed the pin order and spare cell checks, and signed off each
level:

==============  ==============  ===========================================================
Run             Verdict         Checks
==============  ==============  ===========================================================
lane-rec14b     SIGNOFF OPEN    26 passed in 71 minutes, the die area goal open on its
                                pending row; setup +16.0 ps, hold +11.7 ps
budget-rec14    SIGNOFF PASS    28 passed in 16 minutes; setup +11.8 ps, hold +12.7 ps
top-rec14       SIGNOFF OPEN    28 passed in 57 minutes, the level check open because the
                                lane's run is; setup +27.0 ps, hold +13.6 ps
==============  ==============  ===========================================================

Sign-off's lines from the three runs:

.. code-block:: text

   SIGNOFF OPEN qpv_lane (not signed off): 26 passed; open: goals; not applicable: lock, frozen, macros, antenna, levels, faults, record
   SIGNOFF PASS qpv_budget: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   OPEN  levels       1 of 2 items passed, 0 s
           fail qpv_lane: .../signoff/qpv_lane/report.json says OPEN [open: listed at the block's level]
   SIGNOFF OPEN pepino_qpv (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, faults, record

The lock check is not applicable in a clone outside the working tree, where the
specification's copy is not beside it. The own checks that followed passed, but for the rail
ends: the floorplan and layout checks (SLVT 0% at every level, channels 11.77 and 11.92 um,
the sensor 0.2 um from the lanes' corner), flat timing (setup +11.1 ps at SS and hold +11.7 ps
at FF in the functional mode, both modes at both corners met), the clock levels (every
register on ``clk`` from 463.4 to 593.7 ps at SS, the partitions 10.6 to 22.3 ps before the
top's mean), the four-state reset and the scan shift through every chain of the three levels.

The rail-end report failed on the lane. Its outline at 0.8 ns left 5.0 um of M2 rail past the
last via to the M5 straps at the east edge of the core (272 ``VDD`` and 274 ``VSS`` ends over
the 2.76 um limit), with the tree's root and eight leaf buffers standing on them, and that is
where the lane's worst drop was read (0.438% on ``VSS`` at ``server_ports[0]``). The earlier
figure of 0.780 um was read on the lane of release 1.3's outline. The lane's grid script now
adds an M5 pair just inside the rows' east end. On a trial lane of that script (run
lane-grid14, ``signoff run --only`` on the layout checks) the longest end is 0.492 um with no
clock buffer on a long end, the ECO stage met setup by 12.1 ps and hold by 12.2 ps, and
sign-off's placement, grid, routing, power, ir, drc, lvs, slack, electrical, corners,
parasitics and size checks passed: the drop fell to 0.283% on ``VDD`` and 0.299% on ``VSS``,
and slack read +16.9 ps for setup and +11.4 ps for hold. The layouts of the whole run above are those before the change, so the lane has no
whole run with it.

``make handoff`` on the same build wrote the views of every level, the SDC of each mode with
the partitions' port budgets at 0.8 ns, and the pin order and spare lists (57 files). The
partitions' timing views were written in one session a corner, and the lane's ``lane_res_valid``
arc reads 406, 278 and 207 ps at SS, TT and FF.

``signoff run --release`` ran on the budget partition of that build (run budget-rel14) and gave
SIGNOFF PASS with 29 checks passed, its record check matching the 19 figures of the run above.
It was not
run at the lane, whose open die area goal the release bars do not allow, nor at the top,
whose level check stays open while the lane's is.

The CI dry run of 3dc7eb9 in a fresh clone with an empty HOME, with the new cases in the three
function checks, passed 18 steps and failed none in 13 minutes 14 seconds.
