Lane hold repair with delay cells
=================================

After the port fixes, ``lane-r3`` carried 3,458 hold buffers and 1,045 input buffers in 33,866 cells.
Almost every hold chain sits on a port input or ends on a scan input: each input has a 15 ps minimum
delay from the mean clock arrival against 8 ps of hold uncertainty, and a chain head sees a 0 ps minimum
delay in shift mode. A chain took two or three ``BUFx2`` cells, because the platform's cell list bars
every cell with ``xp`` in its name, the delay cells ``HB1xp67`` to ``HB4xp67`` among them.

The lane setup now frees the RVT and LVT delay cells, and keeps the SLVT ones barred so that the Vt share
is unchanged. One delay cell then does the work of a buffer chain, and the repair also takes
``HB1xp67`` as the input buffer. Shorter chains load the input nets less, and setup in the router rose
by about 20 ps (``lane-r5``).

============================  ===========  ===========
Router figure                 lane-r3      lane-r5
============================  ===========  ===========
Cells (no fill or taps)       33,866       32,760
Hold buffers                  3,458        2,620
Utilization                   67.6 %       65.5 %
Setup slack, SS (extracted)   +7.4 ps      +29.0 ps
Hold slack, FF (extracted)    +9.3 ps      +10.7 ps
Router violations             0            0
============================  ===========  ===========

The whole sign-off of ``lane-r5`` passed every check that applies to the lane:

.. code-block:: text

   PASS  slack        setup/func/SS 0.03774 ns, u_extract.token_high[21]$_DFF_P_/QN to g_unit[0].u_unit.u_state_gate.u_icg/ENA
                      hold/func/FF 0.009718 ns, lane_cfg_lifetime[30] to lifetime[30]$_DFF_P_/D
   PASS  drc          3 of 3 items passed
   PASS  clocks       slew 29.0 ps, port skew 8.2 ps
   SIGNOFF PASS qpv_lane: 26 passed

============================  ===========  ===========
Sign-off figure               lane-r1      lane-r5
============================  ===========  ===========
Setup slack, SS               +26.9 ps     +37.7 ps
Hold slack, FF                +5.8 ps      +9.7 ps
Placed cells                  33,377       32,760
Cell area                     5,067 um2    4,923 um2
Power (workload)              4.03 mW      3.93 mW
Static IR drop                0.26 %       0.32 %
Clock slew, TT                26.5 ps      29.0 ps
SLVT cells                    0            0
============================  ===========  ===========

The delay cells were not barred for a known fault of the kit, and the deck found no marker outside the
classes that stock blocks break. Flat timing with the top was not run here, and the hold left inside the
lane (9.7 ps) is what covers it.
