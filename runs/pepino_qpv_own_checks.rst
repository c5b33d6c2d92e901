Own checks of the routed levels
===============================

Four scripts cover the targets that sign-off does not measure at the top. Each has a make
target and was seen to fail on a bad input kept in ``tests/cases``.

==========================  ==================  =============================================
Target                      Script              What it holds
==========================  ==================  =============================================
``make check-top``          check_layout.tcl    utilization and SLVT share of each level, plain
                                                channels, sensor placement, halo, M1 to M5
                                                keep-out, separate supply, bump sites and the
                                                alarm path
``make flat-timing``        flat_timing.tcl     setup and hold across both levels, func and
                                                shift at SS and FF
``make clock-levels``       clock_levels.tcl    insertion delay and skew per level, and each
                                                partition's mean against the top's
``make bump-sources``       bump_sources.tcl    writes the feed points of the drop analysis
==========================  ==================  =============================================

Flat timing links every level's netlist from its own whole sign-off run, reads each partition's
SPEF under each of its instances with ``read_spef -path`` and the top's SPEF over them, and times
the top's SDC of each mode one corner a session. It fails on negative slack, or on a driven net
that no SPEF covers. Open outputs (unused adder carries and spare macro bits, 194 drivers) have
no wire and are left out of that count. The clock levels take the late clock arrival at every
register on ``clk`` and allow each partition's mean 5% of the period (50 ps) from the top's.

Results
-------

Flat timing and clock levels ran on the whole sign-off runs of the three levels at e077021, where
the top's run passed every check but the drop. The layout checks ran on the routed levels at
b0355a3.

===========================  ==================  ==================
Check                        Figure              Limit
===========================  ==================  ==================
flat setup, func SS          +37.1 ps (lane 2)   0
flat hold, func FF           +10.6 ps (lane 2)   0
flat setup, shift SS         +346.6 ps           0
flat hold, shift SS and FF   +23.3, +10.6 ps     0
lane means against the top   -26.2 to -12.9 ps   50 ps
budget mean against the top  -16.7 ps            50 ps
plain channels               11.84 um            12 um
sensor centre to corner      0.1 um              30 um
SLVT share, every level      0%                  35%
===========================  ==================  ==================

Flat timing was not run again on the final layout at b0355a3, whose own whole run reads +77.9 ps
setup and +0.9 ps hold by the partitions' views.

Bad inputs
----------

``check-top-bad`` edits the routed top with ``tests/cases/check_layout_bad_top.tcl``: a buffer
1 um inside the sensor's halo, an M3 VDD shape across the sensor, and a VDD M8 shape that abuts
the end of a VSS_SNS strap. The check failed on all three::

   FAIL  1 cells in the sensor's 3 um halo: bad_halo_buffer
   FAIL  1 wires on M1 to M5 over the sensor: {VDD M3}
   FAIL  14 sensor supply shapes, 1 touching the core grid: {VDD-VSS_SNS M8}

``flat-timing-bad`` times functional mode at 600 ps (``tests/cases/flat_timing_bad.sdc``)::

   flat: FAIL, setup slack -362.9 ps in func at SS

``clock-levels-bad`` derates the first lane's cells 50% late (``tests/cases/clock_levels_bad.sdc``)::

   clock_levels: FAIL, u_lane0 is 72.1 ps from the top's mean, over 50 ps
