First routed top
================

The top was taken from its synthesized netlist to a routed, streamed layout against the
partitions' views as they stood during the run: the lane's from its ECO stage and the budget
partition's first from its clock tree stage, then from its ECO stage. The core is
394.29 x 198.18 um, with a trunk opening of 28.89 um below the budget partition, and the bump
array has 13 x 7 sites at a 30 um pitch. The sensor pair took the VDD site 9.1 um and the VSS
site 20.9 um from the sensor's centre. Every figure below comes from the router's own reports
unless a sign-off run is named.

Scan outputs in functional mode
-------------------------------

The first placement (run ``place0``, scripts at bd57c19) missed setup only on the scan outputs::

   Startpoint: u_budget (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[27] (output port clocked by clk)
          -114.5   slack (VIOLATED)

In functional mode each scan output follows the last flop of its chain, and nothing outside
samples it. The tester reads the outputs only in shift mode, which times them at 10 ns. Setup
to ``scan_out`` is now cut in the functional SDC alone, with its hold check kept. Placement then
met with 131.9 ps to spare.

Scan enable into the ring domain
--------------------------------

After the first clock tree (``cts1``) setup failed by 171.7 ps, with a TNS of -124.95 ns, on
812 ring-domain registers, all from ``scan_en``. The flow frees ``scan_en`` from its case
analysis so that repair builds its buffer tree, and gives its paths ten shift cycles. Its paths
into ``ring_clk`` also matched the 1 ns bound of the clock crossing, which outranks a multicycle
path. The flow now bounds them at 10 ns. Sign-off holds ``scan_en`` constant in both modes, so
the constraints themselves did not change.

Delay-line clocks
-----------------

The delay-line macros were taken off the clock net before the tree and hung on the nearest
register leaf after it. The first sign-off checks (``pepino_qpv_checks1``) failed::

   fail port_skew/func/SS/clk: 0.066254 ns (at most 0.05), u_egress.pkt_out_data[15]$_DFF_P_/CLK at 0.529
   fail slew/func/TT: 147.68 ps (at most 60), u_egress.pkt_out_data[15]$_DFF_P_/CLK; 164 of 5277 pins over
   fail slew/func/SS: 1 pins over; worst u_lane1/test_mode 0.2737 ns (at most 0.2337)

Both macro clock pins on a register leaf slowed that leaf's edge and made its egress registers
late. Each macro now gets a leaf buffer of its own, a copy of the nearest register leaf's
buffer on the same parent net. ``test_mode`` was held constant in the flow, so repair never
buffered its net, which runs from the west edge to every partition. The flow now repairs its
slew, with its paths cut. The next checks (``pepino_qpv_checks2``) passed clocks' slew and skew
but found ``ring_rst_n`` meeting the reset synchronizers with no buffer, after repair had
removed it. The flow now buffers each input that repair leaves bare and keeps those buffers.
``pepino_qpv_checks3`` passed electrical and slack.

Results
-------

=======  ==========================  ========  ========  =========  ===
Run      Change                      WNS (ps)  TNS (ns)  Hold (ps)  DRC
=======  ==========================  ========  ========  =========  ===
place0   as found                    -114.5    -0.18     n/a        n/a
place1   scan_out setup cut          +131.9    0         n/a        n/a
cts1     macros off the tree         -171.7    -124.95   +10.1      n/a
cts2     scan_en bound at 10 ns      +72.4     0         +10.2      n/a
eco1     first route and ECO         +122.7    0         +13.5      0
eco5     macro and port buffers      +93.5     0         +13.8      0
=======  ==========================  ========  ========  =========  ===

Setup is at SS and hold at FF, on extracted wires for the ECO rows and on placement estimates
for the others. The first global route reported an overflow of 69 before its rerouting passes,
and detailed routing ended with no violations in both routed runs.

Not checked here
----------------

These figures time the partitions by their Liberty views. Flat timing across both levels,
power, IR drop, DRC and LVS need the whole sign-off runs of all three levels and are recorded
with them.
