Malformed drop as a metal-only ECO for release 1.3
==================================================

Release 1.3 adds the register ``CONTROL`` at 0x3A and the drop of Malformed packets under its
bit 0. It is a metal-only ECO of the top on release 1.2's routed database, which the same
``make signoff`` call rebuilds first: the rebuilt top's final DEF equals release 1.2's byte for
byte. The partitions do not change. Runs named here are rows of runs.csv, and every figure
comes from the clean ``make signoff SIGNOFF_ARGS=--record`` named at the end unless a line says
otherwise.

The change as built
-------------------

The RTL change is ``eco/rtl.patch``. It describes both new registers as the spare flops can
build them, with a synchronous clear and the load as a select in front of the data input,
because the scan flop has no reset pin and no enable. Synthesis of the patched RTL
(``make eco-synth``) gives the netlist that sign-off's equivalence proves the ECO'd layout equal
to.

The nets to tap were read off the release 1.2 netlist by simulating its logic from random
register states and comparing each net with the function wanted. That analysis was a
scratch script and is not kept. Sign-off's equivalence and RTL checks then proved the result.

============================  ============================================================
Net of release 1.2            Signal in the RTL
============================  ============================================================
``_11563_``                   Header address bits 7:4 equal 3
``_09901_``                   Address bits 1:0 equal 2
``_11572_``                   Inverse of address bits 3:2 equal 2
``_09916_``                   A write is served here and no commit is in flight
``_09919_``                   Ring reset, from its synchronizer
``_11555_``                   Inverse of a read served here
``_12901_``                   Next ``stage[1]`` data bit 0, which is the write data bit 0
                              whenever a write is served
``_15850_``                   Next value of the uncommitted flag
``_06303_``, ``_09921_``      The core copy's request seen (inverted) and the synchronized
                              request, the inputs of the copy's load
``_06238_``                   Core reset, from its synchronizer
``_15572_``, ``_15744_``      Next value of the first alignment register and of the passed
                              counter's strobe
``_06292_``                   Inverse of the verdict register's Malformed flag
============================  ============================================================

The core copy's load is rebuilt from its inputs with the spare ``AOI21`` rather than taken
from the clock-gate enable, because the enable and the reset buffer that drives it run on M6
and M7.

Spares chosen
-------------

=============  ============  =====================================================  =====
Module         Clock         Cells used                                             Count
=============  ============  =====================================================  =====
``spine14``    ``ring_clk``  ``flop0`` (``CONTROL``), both ``NAND2``, both          10
                             ``NOR2``, ``AOI21``, ``AO22``, ``inva``, ``OAI21``,
                             ``BUFx4``
``spine13``    ``clk``       ``nor2b``, ``AO22`` (read into the ring node)          2
``spine04``    ``clk``       ``flop0`` (core copy), ``AOI21``, ``nor2a``, both      6
                             inverters, ``AO22``
``spine05``    ``clk``       both ``NOR2``, both inverters, ``OAI21`` (the drop)    5
=============  ============  =====================================================  =====

``spine14`` is the only ``ring_clk`` module and stands beside the ring node, 10 to 20 um from
the decode and the commit logic. ``spine13`` is the module nearest the ring node's
``stage[1]`` data bit 0, and ``spine04`` the one nearest the core copies' load. ``spine05``
stands beside the verdict and counter strobe registers, and the alignment register is 45 um
east of it. Its ``nor2a`` was first used for the read and left a spacing fault against the
module's tie net at its neighbour, so the read takes ``nor2b``.

``make spare-cells`` on the ECO'd top: 23 of 350 spares used (2 flops, 2 ``NAND2``, 6 ``NOR2``,
5 inverters, 1 ``BUFx4``, 3 ``AO22``, 2 ``AOI21``, 2 ``OAI21``), 327 left. The types used up in a module are
reported: ``spine04`` (inverter, ``AO22``, ``AOI21``), ``spine05`` (``NOR2``, inverter,
``OAI21``), ``spine13`` (``AO22``) and ``spine14`` (``NAND2``, ``NOR2``, ``AO22``, ``AOI21``,
``OAI21``). The reach of what is left rises from 29.3 um to at most 45.1 um (``AO22``), since the
modules around the ring node gave theirs.

Nets rerouted
-------------

The change rewires 41 nets, the bound of the ECO's ``nets_rerouted`` goal:

==========================================================  =====
Nets                                                        Count
==========================================================  =====
New nets on the outputs of the 21 spare gates               21
Release 1.2 nets that the gates tap                         10
The two spare flops' outputs, now also driving logic        2
Nets whose register input moved to a gate                   4
Tie nets of the four spare modules used                     4
Total                                                       41
==========================================================  =====

Sign-off counts 41 rerouted nets, no cell added, removed, resized or moved, and the change list
(``make eco-changes``) names the same 41.

Masks changed
-------------

The change alters M1 to M5 and V1 to V4. V0, M6 and M7, V5 and V6, and the power layers M8, M9,
V7 and V8 are as released, which sign-off's frozen check holds for M6 to M9 and V5 to V8.

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Layer    M1     V1     M2     V2     M3     V3     M4     V4     M5
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Nets     41     41     41     34     34     27     27     17     17
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====

Traps met
---------

* The database refuses to disconnect a pin of a ``dont_touch`` instance (ODB-0370). The
  script lifts the mark for the edit and sets it again.
* The router moves sound wires of other nets to make way. Every other routed net is made
  special for the route, with its shapes copied as special boxes, and the script compares
  each one's shapes afterwards. In the first try the nets kept their own wires beside the
  special copies. The router then counted 332,460 cut shorts between each wire and its copy,
  stopped after four rounds, and left three end-of-line faults on M2 at ``spine13`` that only
  sign-off's routing check showed. The wires are now set aside during the route, the router
  closes, and the script checks the whole layout with the router's checker afterwards.
* The shadow flop's ``QN`` is a weak output. Driving the two far modules directly, its slew
  there was 325 ps at SS against the 320 ps limit (sign-off's electrical check in the first
  clean run of 6da3f92). The ring module's spare ``BUFx4`` now drives them.
* A tapped net is laid anew where its new branch joins. Three first choices ran on M6 and M7
  (the copy's load, the core reset buffer and a buffered copy of the write data), so the
  taps moved to nets on M5 and below, and the script now stops on such a net.

Timing through the changed nets
-------------------------------

From the ECO stage's report on extracted wires (``build/eco/eco_timing.rpt``):

==============================================  ==========  =========
Worst path through the changed nets             Setup, SS   Hold, FF
==============================================  ==========  =========
Verdict registers to ``count_strobe[1]``        +269.3 ps   +76.0 ps
Verdict registers to ``align_drop[0]``          +319.1 ps   +78.3 ps
Core load and reset to the core copy            +659.4 ps   +71.1 ps
``CONTROL`` shadow to the core copy (crossing)  +669.2 ps   not timed
``CONTROL`` shadow to itself and the ring node  +8,772 ps   +65.4 ps
Ring node to ``CONTROL`` and the flags          +8,846 ps   +134.2 ps
==============================================  ==========  =========

The crossing is bounded by the 1 ns maximum delay between the clocks, like every other path
between them, and listed as a crossing of the commit's qualified kind.

Function
--------

The patched model writes new cases into the case files of four existing runs: Malformed packets
at line rate among other classes with the bit set and then clear, a commit that sets the bit
while they flow (packets inside the commit window may be forwarded or dropped), each reset
alone in traffic with the bit set and a ring access to ``CONTROL`` in the first cycle after it
ends, a write to ``CONTROL`` while a commit is in flight, its read-back and reset value, and a
write to 0x3A followed by a core reset that skips the reload. The other eight runs' files equal
release 1.2's. The locked testbench reads them with ``+cases=build/eco/cases``, and no bench
change was needed. On the release 1.2 RTL the four runs fail (``malformed``: packet 516 of class
Malformed expected dropped, forwarded; ``ring_config``: ``CONTROL`` read 0 where 1 was written),
and the release 1.2 case files pass on the patched RTL. All twelve runs take 14.0 s of
simulation.

The mutant draw of the patched RTL caught 29 of 30 and 18 of 20 in control logic, as release 1.2
did, with the same three survivors (top 23, 105 and 107), and coverage reached 99.6% of lines and
99.2% of branches. The draw took no mutant from the new lines, so six were made by hand (the
passed strobe counting dropped packets, the core reset not clearing the copy, the copy not
loading at a commit, the ring reset not clearing the shadow, the read returning 0, and a write
taking any bit). The cases catch all six.

Sign-off
--------

The clean ``make signoff SIGNOFF_ARGS=--release`` of 5eeba51, with ``build/`` empty at its
start, ended with 20 passed and 0 failed steps in 86 minutes. Its last lines of each run:

.. code-block:: text

   SIGNOFF PASS qpv_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS qpv_budget: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  frozen       12 of 12 items passed, 96 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pepino_qpv_eco: 32 passed; not applicable: antenna, faults

The own checks on the ECO'd top in the same call: flat timing (``make flat-timing-eco``)
+35.3 ps setup at SS and +10.8 ps hold at FF in both modes, the clock levels across the levels
52.5 ps apart at FF and 93.2 ps at SS, the layout check (SLVT 0%, channels 11.84 um, the
sensor's checks), the four-state reset check of the patched RTL, and the scan shift through all
36 chains of the ECO'd top. ``make spare-cells`` held release 1.2's bars and reported the ECO's
spares. ``make handoff`` on the same build wrote 59 files, the ECO'd top's with the change list
(97 pins of 27 instances) and the mask table.

The earlier clean ``make signoff SIGNOFF_ARGS=--record`` of 6da3f92 renewed the record. It
ended 17 passed and 3 failed: the ECO'd top's electrical check (slew 325 ps on the shadow's far
loads, fixed by the spare buffer), and flat timing and the clock levels, whose make variable for
the run folder the case list's variable of the same name had overwritten.

Before and after
----------------

=================================  =============  ===============
Top                                Release 1.2    Release 1.3
=================================  =============  ===============
Setup at SS, sign-off              +45.0 ps       +44.7 ps
Hold at FF, sign-off               +13.9 ps       +13.9 ps
Flat setup SS, hold FF             +35.3, +10.8   +35.3, +10.8 ps
Power at the workload              141.6 mW       141.56 mW
Static IR drop VDD, VSS            1.348, 1.337%  1.348, 1.337%
Sensor pair IR drop                0.19, 0.66%    0.19, 0.66%
Wire length                        672,812 um     673,388 um
Placed cells, spares apart         20,340         20,340
Spares used                        0 of 350       23 of 350
Mutants, coverage of lines         29/30, 18/20,  29/30, 18/20,
                                   99.6%          99.6%
=================================  =============  ===============

Not checked
-----------

The four-state reset check ran on the patched RTL, not on the ECO'd netlist, as it does for the
base. The scan shift simulation flushed all 36 chains of the ECO'd top's final netlist, with
the partitions' placed netlists. The crossing of ``CONTROL`` is checked by sign-off for its
structure; its behaviour in a commit rests on the bench's commit case.
