Budget partition: clocking the table macros
===========================================

The sixteen table macros are taken off the clock before the tree is built and hung on the
register tree afterwards, so that they are clocked with the registers and not on a tree of
their own. Each macro has two clock pins of 25 fF on its pin edge, at the end away from the
logic, and no row lies within about 30 um of them. Every macro therefore gets a BUFx12f of
its own, legalized into the nearest row, which drives both pins over 30 to 40 um of wire.

Three ways of feeding those buffers were tried at the tree stage (placement estimates, SS
for setup and FF for hold).

===========  =============================  ========================  =============  ============  ========================
Run          Macro buffers fed from         Macro clock vs registers  Setup buffers  Hold buffers  Worst hold before repair
===========  =============================  ========================  =============  ============  ========================
budget-cts1  net above the nearest leaf     +128 ps (SS)              2,064          1,012         -36.4 ps
budget-cts2  root net, straight             about 0                   281            886           -60.1 ps
budget-cts3  root net, one trunk a quarter  +30 to +45 ps             767            886           -40.1 ps
===========  =============================  ========================  =============  ============  ========================

In budget-cts1 a BUFx8 on a third-level net and the long wire to the pins made the macros
128 ps late (294.6 ps at g_macro[6] rclk against 166.6 ps at a register), and setup repair
then spent 2,064 buffers and 16,660 threshold swaps on the SRAM read paths into
``u_lookup.s26_check_sum``. In budget-cts2 the sixteen buffers spread the root net over the
whole die, and its first-level buffers differed by 20 ps at FF (clkbuf_3_4 at 61.9 ps
against clkbuf_3_1 at 42.2 ps). budget-cts3 keeps the root net short with four trunk buffers
beside the root, one for each quarter of four macros, and was kept.

In budget-cts1 the worst hold miss was a macro data pin (g_macro[6] wdata_in[14]). In
budget-cts2 and budget-cts3 it was an input port (req_addr[49]). An input arrives 15 ps
after the register nearest the mean arrival, so every input path needs about 20 ps of delay
at FF once on-chip variation and the 8 ps uncertainty are counted.

::

   budget-cts3, skew probe on the placed tree
   SS mean 193.5 all 190.3..240.3 port regs -3.0..1.2
   FF mean 101.8 all 97.6..148.1 port regs -3.9..1.9

Spreading the buffers
---------------------

In budget-cts3 the sixteen macro buffers were legalized from their clock pins, which put
them in pairs into the last sites of the rows at the corners of the opening, and the trunks
stood on the root. The drop analysis (run budget-check2) found 10 to 13 mV there, against a
limit of 3.5 mV. Each macro buffer now has its own place: in the band between the macro rows
in line with its pin edge, or inside the opening where the pin edge faces it, and always 6
um or more from a row end. The trunks stand 10 um to either side of the root. The worst drop
then moved to the macros' own supply pins (run budget-check4, 3.42 mV on VSS).

The longer trunk wires clock the macros later. At the tree stage of run budget-route14 the
tree itself spans 190.0 to 199.1 ps at SS, and the macros read up to 60 ps behind the
registers at FF (152.3 ps at g_macro[0] rclk against 92.4 ps at a register).

Result
------

The whole sign-off runs passed the clock checks. In run budget-signoff3:

::

   clocks port_skew/func/SS/clk 0.0081454 ns (at most 0.05), 0 of 1522 port registers over
   clocks slew/func/TT 34.527 ps (at most 60), 0 of 3321 pins over
   slack setup/func/SS 0.032347 ns, g_macro[4].u_sram.u_macro/rdata_out[54] to u_lookup.s26_check_sum[21]$_DFF_P_/D

The SRAM read path into ``u_lookup.s26_check_sum`` is now the worst setup path at SS, since
the macros are clocked late. The late macro clock gives hold at the macros' 50 ps pin
constraints room, and the worst hold path is now a scan path between two registers.

Not checked
-----------

Sign-off does not judge skew at the macros' own clock pins, and the macros' slew was read
only from the tree stage's estimate.
