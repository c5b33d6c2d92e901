Budget partition: routing at the macro pin edges
================================================

Every router marker in the budget partition was found at a macro pin edge. Each macro has
212 pins of 0.024 um on M4 along one long edge, 0.144 um apart, and the router reaches them
from M4 or through a V4 onto M5. Where the M3 or M5 tracks meet the pins depends on the
macro's x position, and three positions were found that the router does not close.

First route
-----------

The first floorplan put every macro origin on the 0.048 um pitch. For the R0 and MX macros
that puts an M5 track right through each pin, and the first route (run budget-route1) left
2,746 markers, 2,417 of them on M4 along those four pin edges (about 650 each, at x = 5.6,
31.4, 102.0 and 127.7 um). The mirrored macros had 7 to 45 markers each.

::

   budget-route1, route_drc.rpt
   Violations left: 1355 Metal Spacing on M4, 623 Short on M4, 409 Lef58EolKeepOut on M4,
   110 Lef58EolKeepOut on M5, 43 Cut Spacing on V5, 37 Short on M6, 31 Short on M5, ...

Fixes
-----

The R0 and MX macros were moved 0.032 um past the pitch (run budget-route2). That left the
two macros of a pair 0.008 um apart, and their M1 to M3 obstructions broke the 0.018 um
spacing rule (24 markers). A pair now keeps at least 0.036 um between its macros (run
budget-eco1, no marker).

The mirrored macros still had an M5 track over the outer end of their pins, and the routes
after the input buffers and slew repair left 38 to 57 markers there. The router also stops
once its count no longer falls, so the routing stage calls it again, up to three times and
each time on another seed, while markers are left. Since run budget-route9 every macro
starts 0.032 um past the pitch, which puts the nearest M5 track 0.008 um beyond the outer
end of the pins on both orientations.

After the tree was built without a slew aim of the tool's own, two routes (runs
budget-route12 and budget-route13) left about 370 markers along the pin edges of macros 3,
5, 11 and 13 alone, against the macros' own M4 supply bars. These are the mirrored macros
whose pin edge lies 0.088 um past the 0.144 um period of the M3 and M5 tracks together. The
other mirrored edges, at 0.040 and 0.136 um, had none. Such a macro now moves one M5 pitch
further (run budget-route14).

==============  =====================================  =======  ===================
Run             Change                                 Markers  After further calls
==============  =====================================  =======  ===================
budget-route1   origins on the 0.048 um pitch          2,746    not tried
budget-route2   R0 and MX pin edges off the M5 track   24       not tried
budget-eco1     pair sliver of at least 0.036 um       0        not needed
budget-route5   input buffers, slew repair             57       38
budget-route9   every origin 0.032 um past the pitch   0        not needed
budget-route12  tree at the libraries' slew limit      381      369
budget-route14  mirrored edges off the 0.088 um phase  0        not needed
==============  =====================================  =======  ===================

Global routing reported no overflow in any run. Detailed routing takes about two minutes on
four threads, and the ECO stage about one.

Not checked
-----------

The phase rule rests on the runs above and covers the mirrored macros only. An R0 or MX pin
edge never lies at that phase, since those macros start 0.032 um past the 0.048 um pitch.
A denser macro grid (M5 at 1.35 um in place of 2.7 um) routed clean in run budget-route10 and left
484 markers in run budget-route11, whose tree differed, so it was dropped. The drop on the 2.7 um
grid passed at 0.489% (run budget-check4).
