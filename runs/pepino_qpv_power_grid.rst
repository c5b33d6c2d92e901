Top power grid and bump feed
============================

The top is fed from a 13 x 7 bump array at a 30 um pitch, VDD and VSS alternating, each bump a
16 um pad on the M9 straps of its net. The sensor pair takes the VDD site and the VSS site
nearest the sensor. The drop analysis feeds each net at the middle of every strap under its pads
(``sources`` in the top's sign-off configuration, written by ``scripts/bump_sources.tcl``).
The top's share of the drop is 1.5% of 0.7 V, 10.5 mV, on every net.

Delay line on a thin mesh
-------------------------

The first whole sign-off run (``pepino_qpv`` at 5c6b3ae) failed the drop on both core nets::

   fail drop/VDD: 4.6946 % (at most 1.5), 32.9 mV at u_delay_line.g_macro[3].u_sram.u_macro (299.348, 16.128)
   fail drop/VSS: 4.9741 % (at most 1.5), 34.8 mV at u_delay_line.g_macro[5].u_sram.u_macro (326.164, 16.128)

The nine delay-line macros draw 49.9 mW of the top's 84 mW (their Liberty power and the 2 mW
each that the specification adds), all within 120 x 30 um on the south edge. Everywhere else the
drop stayed under 5 mV. The largest currents ran on single M9 straps next to the feed points,
13.3 mA on one strap of 1.6 um, since with straps of 1.6 um at a 10.8 um pitch a pad covered
one or two straps of its net. M8 and M9 now take straps of 2.0 um at a 6 um pitch, and the
macros' M5 straps moved from a 2.7 um to a 1.35 um pitch (``pepino_qpv_ir2``). The drop fell to
13.3 mV on VDD and 14.1 mV on VSS, of which about 7 mV lay between the macros and the cells next
to them. The macros then got M6 and M7 straps of their own at twice the core's density
(``pepino_qpv_ir3``), which left VSS 0.1 mV over.

Pads and the mesh
-----------------

The bump pitch is five mesh pitches, so every pad meets the mesh alike. The pads' edges first
fell so that each VDD pad covered three whole straps and each VSS pad two, which gave 135 feed
points on VDD and 88 on VSS. The array was shifted 0.5 um into a VDD strap, where each net gets
5.5 um of strap under its pads (135 and 132 points). Both core nets then passed
(``pepino_qpv_ir4``), but VSS_SNS failed at 10.8 mV: its bump moved to 22.3 um from the sensor,
and two M8 straps of 1.6 um carried its 3 mA. The sensor's own limit is 2%, but the configuration
holds every net to the top's 1.5%. The pair now runs on three M8 straps of 2.0 um and
four M9 straps under each pad (``pepino_qpv_ir5``), and every net passed, the worst at 1.33%
of its supply.

Results
-------

=====================  ========  ========  ============  ============
Run                    VDD (mV)  VSS (mV)  VDD_SNS (mV)  VSS_SNS (mV)
=====================  ========  ========  ============  ============
pepino_qpv             32.9      34.8      4.51          10.1
pepino_qpv_ir2         13.3      14.1      4.39          10.3
pepino_qpv_ir3         9.31      10.6      4.39          10.3
pepino_qpv_ir4         9.33      9.27      4.43          10.8
pepino_qpv_ir5         9.33      9.27      0.68          4.29
pepino_qpv (07:24)     48.5      48.1      pass          pass
pepino_qpv_ir6         20.3      19.8      pass          pass
=====================  ========  ========  ============  ============

VSS_SNS was already close to the limit in the first run, at 10.1 mV, and went over it when the
bump array shifted.

The budget partition's own power
--------------------------------

These runs counted the budget partition with no power, since its own run had not yet recorded
any. Its next run recorded 127.2 mW, and the whole run of the top at e077021 (``pepino_qpv``,
07:24) failed on it alone, with every other check passing::

   fail drop/VDD: 6.9236 % (at most 1.5), 48.5 mV at u_budget (322.389, 149.637)
   fail drop/VSS: 6.8649 % (at most 1.5), 48.1 mV at u_budget (322.389, 149.253)

The top's cells just south of the partition saw about 5 mV, so the drop lay between the mesh and
the partition's M6 pins, which are 0.288 um wide at a 5.4 um pitch. The core's M7 straps of
0.544 um met them only every 10.8 um. M7 now runs four times as dense over every partition
(pitch 2.7 um), which gave 20.3 mV on VDD and 19.8 mV on VSS on the routed top
(``pepino_qpv_ir6``, b0355a3). That is still 2.9% against the top's share of 1.5%, and it stands
as an open item. The largest currents left near the worst node run along the partition's own M6
pin straps, which the top cannot widen.

Caveats
-------

The drop is static and an estimate. The partitions count with their own runs' power (3.9 mW a
lane, and the budget partition with none until its run of 07:09 and 127.2 mW after it), and the
macros' power is their Liberty's plus 2 mW. Each bump is modelled by its feed points on M9 alone, with no pad or
package resistance.
