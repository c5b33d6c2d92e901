First routed lane and its sign-off
==================================

The lane was taken from the placement of synthesis 26,370 cells through the clock tree, routing and a
timing ECO, streamed to GDS, and signed off whole (run ``lane-r1``). Routing ended with no violation and
no global-route overflow on M2 to M6, and the extracted slack in the router was +18.5 ps for setup and
+10.1 ps for hold.

Sign-off passed every layout, deck and timing check but two. The report lines:

.. code-block:: text

   FAIL  electrical   port_buffers 3 ports meet logic with no buffer or pad between: lane_in_take, lane_in_valid, rst
   FAIL  gatesim      fails from seed1, seed2, seed3: qpv_budget_lookup.sv:613: Assertion failed in
                      pepino_qpv_tb.dut.u_budget.u_lookup: budget: address stored more than once
   PASS  slack        setup/func/SS 0.026904 ns, u_window.slot1[381]$_DFF_P_/QN to g_unit[1].u_unit.u_state_gate.u_icg/ENA
   PASS  clocks       port_skew/func/FF/clk 0.0083433 ns (at most 0.05); slew/func/TT 26.481 ps (at most 60)
   PASS  ir           drop/VSS 0.26457 % (at most 0.5)

The three ports drive gates straight from the pin, while every other input reaches a register through
its hold buffers. The gate-level failure lies outside the lane: the budget partition's assertion fires
at the first clock edge from a random start, before that partition's reset register has been set, on
the synthesized and the final lane netlists alike.

Most of the 4,369 hold buffers sit on input ports (1,043 chains) and on scan inputs (1,480 chains end
on an ``SI`` pin). Each input has a 15 ps minimum delay from the mean clock arrival against 8 ps of hold
uncertainty, and the tree repair padded every end to 10 ps. The routed input registers are within 7 ps
of the mean clock arrival, so the buffers are needed and not a skew fault.

========================  ===========  =============
Figure (``lane-r1``)      Router       Sign-off
========================  ===========  =============
Setup slack, SS           +18.5 ps     +26.9 ps
Hold slack, FF            +10.1 ps     +5.8 ps (shift)
Placed cells              33,377       33,377
Cell area                 5,067 um2    5,067 um2
Utilization               67.4 %       67.4 %
Static IR drop            not run      0.26 %
Clock latency, SS         not run      243 ps
DRC, router               0            0
========================  ===========  =============

Not checked in this run: shift-mode hold in the router, whose flow times the functional constraints only,
and flat timing with the top.
