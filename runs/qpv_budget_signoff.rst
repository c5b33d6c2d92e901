Budget partition: sign-off runs
===============================

The budget partition is taken from its synthesized netlist to a routed GDS and its views for
the top with ``make eco-qpv_budget gds-qpv_budget abstract-qpv_budget``. Each stage reruns
only when its inputs change. The flow scripts named below are those of the commit in each
run's row of ``runs.csv``. A run made from working copies of the flow names the commit
checked out at the time.

Outline
-------

The floorplan sizes the core from the real cell area after the scan swap, at 52% of the area
left by the macros and their gaps, with the planned aspect. The final netlist has 3,799 um\
:sup:`2` of cells against the plan's 2,592, so the core is 149.85 x 96.39 um and the die
152.01 x 98.55 um, in place of the planned 140 x 90 um. The routed partition stands at 61.4%
utilization (cells, taps and macros over the core, run budget-signoff4) with no SLVT cell,
and every path closed at layout without a change to the RTL.

First whole run (budget-signoff1)
---------------------------------

The first whole run read the layout of run budget-eco1 and ended ``SIGNOFF FAIL``. Timing,
clocks, routing, DRC and LVS passed:

::

   slack setup/func/SS pass 0.032253 ns, seed[12]$_DFFE_PP_/QN to g_macro[5].u_sram.u_macro/raddr_in[5]
   slack hold/shift/FF pass 0.002319 ns, scan_in[1] to u_lookup.s26_word[395]$_DFF_P_/SI
   clocks slew/func/TT pass 33.224 ps (at most 60)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed

These failed, each with its cause and fix:

=======================================================  ================================================================================  =================================================================================
Check                                                    Cause                                                                             Fix
=======================================================  ================================================================================  =================================================================================
equiv, rtl, structure, crossings, power, ir, parasitics  a trunk buffer and its net had one name, which the netlist reader refuses         the trunk nets are named macro_clock_feed_N
electrical slew                                          two hold buffers of the tree stage on long routes (355 and 333 ps, limit 320 ps)  slew repair on the routed estimate, and on extracted wires in the ECO
electrical port_buffers                                  rst and bud_req_valid met gates straight from their ports                         inputs buffered before the timing-driven placement
structure unread_input                                   test_mode has no load here                                                        listed under [[allow]]
mutants, gatesim                                         25 of 30 mutants caught, and an assertion of lane 3 from random starts            not in the layout, and both passed once the RTL and bench moved on (budget-signoff3)
record                                                   no row in runs/signoff.csv                                                        runs with --record
=======================================================  ================================================================================  =================================================================================

The shift mode gives scan_in no hold budget, against 15 ps in the functional mode that the
flow repairs, so the scan input paths kept only 2.3 ps. The flow now holds scan_in to 0 ps.

Static drop
-----------

Once the netlist was readable (run budget-check2, layout of run budget-eco3), the drop
failed at 1.45% on VDD and 1.86% on VSS against 0.5%, at 127 mW, 120 mW of which is the
macros'. Of 69,230 supply pins, 68,531 dropped less than 1 mV. The rest lay around the
macros' clock buffers, legalized in pairs into the last sites of rows at the corners of the
opening, up to 4.2 um past the last M5 strap, and around the trunks stacked on the root.

::

   budget-check2: ir drop/VDD: 1.4457 % (at most 0.5), 10.1 mV at macro_clock_buffer_13 (97.362, 2.97)
   budget-check2: ir drop/VSS: 1.8577 % (at most 0.5), 13 mV at macro_clock_buffer_4 (97.362, 95.04)
   budget-check3: ir drop/VDD: 1.1917 % (at most 0.5), 8.34 mV at macro_clock_buffer_0 (7.56, 61.83)
   budget-check4: ir drop/VDD 0.36614 %, 2.56 mV at g_macro[0].u_sram.u_macro (9.78, 80.832)
   budget-check4: ir drop/VSS 0.489 %, 3.42 mV at g_macro[1].u_sram.u_macro (18.18, 80.448)

Spreading the clock buffers (budget-check3) cleared VSS. VDD then failed along the rows next
to the north macros, whose rails the core straps did not cross, since they stopped at the
macros' 1 um halo. With a halo of 0.5 um above and below the macros, the straps cross those
rails, and both nets passed (budget-check4).

Results
-------

===============  ============  ========  ========  =======  ==============  ===============  =========
Run              Layout        Setup SS  Hold FF   Drop     Router markers  Cell area (um2)  Verdict
===============  ============  ========  ========  =======  ==============  ===============  =========
budget-signoff1  budget-eco1   +32.3 ps  +2.3 ps   not run  0               4,083.6          FAIL
budget-check2    budget-eco3   not run   not run   1.86%    not run         not run          FAIL (ir)
budget-check3    budget-eco7   pass      pass      1.19%    not run         not run          FAIL (ir)
budget-check4    budget-eco9   not run   not run   0.489%   0               not run          PARTIAL
budget-signoff3  budget-eco9   +32.3 ps  +13.3 ps  0.489%   0               4,447.7          PASS
budget-signoff4  budget-eco10  +39.7 ps  +8.5 ps   0.489%   0               4,333.7          PASS
===============  ============  ========  ========  =======  ==============  ===============  =========

Run budget-signoff3 passed every check (27 passed, the rest not applicable). Its layout came
from commit f325f98, whose tree and ECO used two options of the router's own. Commit 6db5c5a
took them out and moved the two mirrored macros whose pin edges the router did not close
with that tree (see the routing record). Run budget-signoff4, on that layout, passed again
and is the one recorded in ``runs/signoff.csv``:

::

   slack setup/func/SS 0.039678 ns, u_lookup.s27_hit_timestamp[5]$_DFF_P_/QN to u_lookup.s28_refill[20]$_DFF_P_/D
   slack hold/func/FF 0.008454 ns, bud_req_addr[100] to req_addr[100]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.0060346 ns (at most 0.05), 0 of 1523 port registers over
   clocks slew/func/TT 28.557 ps (at most 60), 0 of 3321 pins over
   SIGNOFF PASS qpv_budget: 27 passed

The worst setup path is the cycle-28 refill, as at synthesis, and the worst hold path an
input port. On the extracted routes the ECO stage found no setup or hold miss, and it added
31 hold buffers to keep 5 ps in hand.

Design weaknesses left as they are
----------------------------------

These belong to the function and were not changed:

- A flood from many sources whose buckets fall in one bank can still starve the kick-out
  and sweep steps on that bank. The bucket hash is keyed by a secret seed, so a sender cannot
  aim at one bank. (Corrected later: the seed does not prevent it, see "pepino-qpv
  interface", Background work.)
- A source that sends every cycle can make idle validated sources in its home bucket and
  macro miss their refresh, as the flood run shows.
- The seed is taken only while the table is cleared after a core reset, so a new seed
  committed in traffic acts only after the next core reset.
- The SRAM read of a row written on the same edge is undefined, and the row patch at cycle
  26 must cover every such case.

Not checked
-----------

The power and drop of the macros are estimates from their Liberty and 2 mW each from the
configuration. The drop on VSS passes by 0.011 points. Flat timing with the top was not run
here.
