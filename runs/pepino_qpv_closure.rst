Closure of the top's drop and margins
=====================================

The first full pass (b0355a3) signed off both partitions, and the top failed only its static drop at
``u_budget``, 2.90% on VDD and 2.83% on VSS against the top's share of 1.5%. Its hold was +0.9 ps at
FF. The runs below rebuilt every level from an empty build folder and ran the whole sign-off of
each, one at a time, with the own checks after them.

Cause of the drop
-----------------

The budget partition drew 127.2 mW in its own run (budget-signoff4), 118 mW of it in its sixteen
table macros. The macro's Liberty charges 1.345 pJ on each edge of ``rclk`` and of ``wclk``::

   pin(rclk) { ... internal_power() { rise_power(...) { values ("1.345, 1.345") } fall_power(...) ...

Both pins were tied to ``clk``, so each macro burned 4 x 1.345 pJ a cycle, 5.4 mW at 1 GHz, whether
it was read, written or idle, and the configuration adds the specification's 2 mW a macro on top.
That current then entered the partition through its M6 supply pins, 0.288 um straps at a 5.4 um
pitch. The top's cells just south of the partition saw about 5 mV, so the drop lay between the
top's M7 and the partition's pins, which the top cannot widen.

Fixes
-----

Two changes followed, both applied before the next run:

- 6f304c9 gates each macro's read and write clocks by their enables through ``qpv_clock_gate``
  inside ``qpv_sram_128x64`` (ICGx4, since the gate drives the macro's 25 fF clock pin), opened by
  ``test_mode`` in scan. A lookup reads one bank of each way and a write touches one macro, so most
  macros see no edge in most cycles. All twelve bench runs passed in Verilator on the change.
- e63ef02 runs the partition's M5 and M6 straps at a 2.7 um pitch in place of 5.4 um, which doubles
  the M6 pins through which the top feeds the macros. The clock tree script now takes the macros'
  gates off the clock before the tree is built and hangs each macro's pair of gates on a buffer of
  its own from the root of the register tree, where the macros' pins hung before.

Drop and power before and after
-------------------------------

==========================================  ===================  =====================
Figure                                      b0355a3              this pass
==========================================  ===================  =====================
qpv_budget power (own run)                  127.2 mW             42.48 mW
qpv_budget macro power (Liberty + 2 mW)     118 mW               35.72 mW
qpv_budget own drop, worst net              0.489% (VSS)         0.141% (VSS)
pepino_qpv power                            226.9 mW             142.1 mW
pepino_qpv drop at u_budget, VDD / VSS      20.3 / 19.8 mV       4.43 / 4.24 mV
pepino_qpv worst drop, VDD                  2.90% (u_budget)     1.331% (delay line)
pepino_qpv worst drop, VSS                  2.83% (u_budget)     1.325% (delay line)
==========================================  ===================  =====================

The drop at ``u_budget`` was read from the top's ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
(run top_ir1, then the whole run). Of the macros' 35.72 mW, 32 mW is the specification's 2 mW a
macro, so the Liberty part fell from about 86 mW to under 4 mW. Both fixes went into one run, so
their shares are not measured apart. Scaled by power alone, the old drop would have been about
6.8 mV, which puts the denser pins' share near 2.4 mV (an estimate).

The worst drop of the top is now at the delay line, 9.32 mV on VDD at
``u_delay_line.g_macro[2]``, as in the grid runs before the budget partition's power was counted.
Gating does not help there, because every delay-line macro is written and read in every cycle of a
stream at line rate. It passes with 0.17 points in hand.

The gate costs the budget partition's worst setup path some of its margin. The SRAM read into
``u_lookup.s26_check_sum`` is now the worst path at SS, +28.2 ps against +39.7 ps before, since the
macro's clock arrives one gate later.

Top hold
--------

The ECO of b0355a3 repaired hold to a margin of 5 ps on its own timing, and sign-off then read
+0.9 ps. The same path reads about 5 ps worse in sign-off than in the flow. On the input path from
``pkt_in_data[268]`` into ``u_ingress.ingress_beat[268]``, the flow reads +17.6 ps at FF on the
final database and sign-off +12.1 ps: sign-off takes the port budget from the mean arrival of its
own set of port registers (236.7 ps against the flow's 237.8 ps), and its extraction gives a
faster data path (65.0 ps against 67.6 ps) and a later capture clock. The ECO now aims at 8 ps and
reads each corner's parasitics on its own.

=======================  ===========  ==============  ============================================
Run                      flow hold    sign-off hold   worst sign-off path at FF
=======================  ===========  ==============  ============================================
b0355a3                  +5 (aim)     +0.9 ps         not recorded
this pass                +15.3 ps     +12.1 ps        ``pkt_in_data[268]`` to ``u_ingress.ingress_beat[268]``
=======================  ===========  ==============  ============================================

Whole runs
----------

==========  ============  ==========  =========  ========  ===========  ============
Level       Verdict       Setup       Hold       Power     Drop         Synth cells
==========  ============  ==========  =========  ========  ===========  ============
qpv_lane    SIGNOFF PASS  +37.7 ps    +9.7 ps    3.93 mW   0.316%       26,370
qpv_budget  SIGNOFF PASS  +28.2 ps    +11.6 ps   42.48 mW  0.141%       26,105
pepino_qpv  SIGNOFF PASS  +115.9 ps   +12.1 ps   142.1 mW  1.331%       13,186
==========  ============  ==========  =========  ========  ===========  ============

The budget partition's outline grew to 15,059 um2 (goal 15,130 um2), since its synthesized cells
rose with the gates, and the top's to 81,211 um2 (goal 81,950 um2).

Flat timing and clock levels
----------------------------

``make flat-timing`` and ``make clock-levels`` read the netlists and parasitics of these three
whole runs.

==========  ======  ===========  ==========  ===========================================================
Mode        Corner  Setup        Hold        Worst path
==========  ======  ===========  ==========  ===========================================================
func        SS      +30.7 ps     +25.6 ps    setup ``u_budget/u_lookup.s27_hit_timestamp[1]`` to ``s28_refill[22]``
func        FF      +307.3 ps    +10.6 ps    hold ``u_lane3/g_unit[0].u_unit.v2[12]`` to ``v1[13]`` (scan input)
shift       SS      +329.2 ps    +25.6 ps    hold ``pkt_in_data[6]`` to ``u_ingress.ingress_beat[6]``
shift       FF      +670.4 ps    +10.6 ps    as func at FF
==========  ======  ===========  ==========  ===========================================================

The clock arrivals by level, as ``make clock-levels`` reported them:

==========  =======  ===============  ============  ===============  ============
Level       Flops    SS range (ps)    SS mean (ps)  FF range (ps)    FF mean (ps)
==========  =======  ===============  ============  ===============  ============
top         4,475    468.8 to 600.4   485.8         265.2 to 333.6   272.2
each lane   5,494    480.1 to 501.9   +1.8 to +3.9  268.8 to 285.9   +3.2 to +5.5
u_budget    3,337    442.6 to 507.3   -36.3         253.7 to 298.7   -12.5
==========  =======  ===============  ============  ===============  ============

The lanes' and the budget partition's means are given against the top's. Flat timing above covers
the paths between the levels.

Own checks
----------

The floorplan and chain check of the lane, the layout checks of all three levels (``make check-top``),
the four-state reset check and the scan shift simulation of every chain passed on these layouts.

Clean rebuild and release
-------------------------

``make signoff`` then ran on a clean clone of de55f4c, which adds the new bench cases, the
sensor's pin check and coverage in CI, with an empty build folder. The first call built all
three levels to GDS in about eight minutes and stopped at each sign-off run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

since ``--release`` and ``--record`` had been passed together. The second call, with
``--record``, found every stage current by its checksums and ended with ``17 passed, 0
failed`` (lane-clean 1,129 s, budget-clean 547 s, top-clean 1,699 s). Every figure equals this
pass's, so ``runs/signoff.csv`` did not change, and the top's layout at four router threads
equals the one built at six. ``signoff run --release`` then gave SIGNOFF PASS at each level on
those layouts (lane-release, budget-release, top-release), and ``make handoff`` wrote its 54
files from the same checkout.

With the new cases the mutant checks catch budget 29 of 30 and 17 of 20, and top 29 of 30 and
17 of 20 (the lane is unchanged at 26 of 30 and 20 of 20).

Not checked
-----------

The drop is static and an estimate, since the macros' power rests on their Liberty and the 2 mW that
the configuration adds. The top's bench in the first whole runs above read testbench changes that
were committed later, in de55f4c, and the clean rebuild ran them as committed.
