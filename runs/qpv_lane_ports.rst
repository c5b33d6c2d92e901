Lane port buffers and scan-port hold
====================================

Sign-off of ``lane-r1`` found three inputs (``lane_in_take``, ``lane_in_valid`` and ``rst``) that drive
gates straight from the pin. The placement now buffers every input before the first repair, which also
gives each input the first part of the hold delay that its 15 ps minimum input delay needs.

That layout (``lane-r2``) passed the electrical check, but the partial sign-off then missed shift-mode hold
at the fast corner on one chain head:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   FAIL  slack        hold/shift/FF: -0.001612 ns (at least 0), scan_in[3] to g_unit[0].u_unit.v3[7]$_DFF_P_/SI;
                      1 of 10999 endpoints miss

The router times the functional constraints alone, in which the scan ports have the same 15 ps minimum
delay as the other inputs. In shift mode their minimum delay is 0, and the input buffer had taken the
place of the hold buffer that ``lane-r1`` had put there by chance. The lane setup now reads the constraints
through one procedure that also gives the scan ports the shift mode's zero minimum delays, in every
stage, so the router holds the chain heads to the stricter of the two modes (``lane-r3``).

The hold margin of the tree and route stages went from 10 to 5 ps, and that of the ECO to 2 ps, since the
extracted hold in the router matched sign-off's within 0.1 ps at the fast corner in ``lane-r1``. The ECO
still pads about 420 narrow ends for coupling, which leaves about 9 ps for the hold that flat timing
loses at the top.

==========================  =========  =========  =========
Figure                      lane-r1    lane-r2    lane-r3
==========================  =========  =========  =========
Input buffers               0          1,045      1,045
Hold buffers                4,369      3,428      3,458
Router setup slack, SS      +18.5 ps   +10.1 ps   +7.4 ps
Router hold slack, FF       +10.1 ps   +10.6 ps   +9.3 ps
Sign-off port buffers       3 missing  0 missing  see below
Sign-off shift hold, FF     +5.8 ps    -1.6 ps    see below
Utilization                 67.4 %     67.7 %     67.6 %
==========================  =========  =========  =========

Setup in the router lost about 10 ps from ``lane-r1`` to ``lane-r3``. The worst path is the last SipRound
into ``u_result.hash``, launched by a round-unit register whose gated branch arrives about 30 ps after the
result registers' branch.
