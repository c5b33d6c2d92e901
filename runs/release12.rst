Outline and spare cells for release 1.2
=======================================

Release 1.1 (commit 0d23d4e, the design of 36a4b2f) took about 25,000 cells out of the block
but kept its outline: the budget partition at its release 1.0 size, which it started at 46.0%,
and a 54 um spine. No level had spare cells. This record covers the outline derived again, the
spare cells, the top's tie cells and hold cells, and the figures of release 1.1 that had not
been traced. Runs named here are rows of runs.csv. Figures marked *trial* come from layouts
built while the flow was changed, the rest from the clean rebuild named at the end.

Outline
-------

The budget partition is sized by the plan's method (section Areas) from release 1.1's
synthesized netlist: 3,405.60 um2 of cells at 52% plus the 7,119.30 um2 that its macro groups
block give a core of 145.854 x 93.96 um, which starts at 51.7% (52.5% with its spare cells).
Its die is 148.014 x 96.12 um, 14,227.1 um2 against 15,059.0.

The top's width follows from the partitions and two channels of 11.9 um, 396.67 um. Its height
was first kept at the 54 um spine and then set from the bump array. Seven rows of 16 um pads at
a 30 um pitch need 196 um of die, which leaves a spine of 47.5 um, rounded up to 48 um. The die
is 396.67 x 196.5 um (2.02:1), 77,945.7 um2 against 81,211.4 um2 in release 1.1, under the aim
of 79,500 um2.

The wiring need was measured at global routing of each clocked top with the congestion passes
off (``make congestion-map`` on the clean rebuild of release 1.2, and the same script on that
of 36a4b2f for release 1.1):

========================================  ===================  ===================
First global route, top                   Spine 54 um (1.1)    Spine 48 um (1.2)
========================================  ===================  ===================
Overflow, whole die                       4,459                4,976
Spine beside the sensor                   3,972, 189% at most  4,407, 200% at most
Trunk opening                             3, 114% at most      4, 114% at most
========================================  ===================  ===================

Almost all of the overflow sits in the columns on either side of the sensor's halo, where the
trunk has M6 alone over 18 um of the spine's height. The lower spine adds a tenth to it. The
full router cleared it in both, and detailed routing ended with no violation, so the bump array
sets the spine. Six rows of bumps would allow a 31.5 um spine but lose 13 of the 91 sites. The
first trial at 48 um, with another placement, had shown 3,406.

Spare cells
-----------

Each level places modules of fourteen cells (two scan flops, two NAND2, two NOR2, two
inverters, a buffer, an AO22 as the two-input multiplexer, XOR2, AOI21, OAI21 and a tie cell)
in the floorplan, fixed, with the gates and tie nets under ``dont_touch``. The flops join their
domain's chains and are held once the tree is built. ``make spare-cells`` reports them:

==============  =======  =====  =========  ===============================
Level           Modules  Cells  Share      Worst distance, logic to spare
==============  =======  =====  =========  ===============================
``qpv_lane``    28       392    1.29%      13.8 um
``qpv_budget``  28       392    1.44%      26.7 um
``pepino_qpv``  25       350    1.72%      29.3 um
==============  =======  =====  =========  ===============================

The top's first grid (spine 2 by 7, one module in each channel, half way along it) failed the
check at 35.7 um, from the ring ports' input buffers at the north end of the lane 0 to 1
channel, and at 31.0 and 30.2 um from repeaters at the ends of the other channels. The channel
modules moved to the heights of those cells, the east channel took two, and the spine went to
2 by 6 to stay under 2%.

As ordinary sinks of the top's tree, the spare flops in the channels and east of the delay line
drew the top's registers later against the partitions' clock pins. Timed under the placement
estimate on the clock tree stage (trial builds):

==============================  ===========  ========================  =======================
Clock arrival at SS, mean       Release 1.1  Spares as sinks (trial)   Spares held off (trial)
==============================  ===========  ========================  =======================
Top registers                   486.9 ps     520.3 ps                  494.1 ps
Partition clock pins            231.6 ps     231.3 ps                  230.0 ps
==============================  ===========  ========================  =======================

The paths into the partitions lost those 33 ps. The budget partition's scan inputs, which cross
the die with 400 ps of input delay, came out of the tree 16 to 31 ps short, the few-cell repair
could not mend them, and the router's whole repair then resized 5,400 cells. Buffers every
40 um in place of 60 um did not help (-31.5 ps). The top's spare flops now wait off their clock
nets while the tree is built and hang on the leaf of the nearest free-running register of their
clock afterwards, and the scan inputs met again with the 60 um hops.

Tie cells
---------

Synthesis drives every constant pin of the top from one tie cell, and placement repair gave each
load its own: 645 tie cells, 576 of them on the delay-line macros' ``wmask_in`` pins. Placement
now gives each macro one tie cell for every 16 neighbouring pins of one value, next to them,
with the net under ``dont_touch``: 48 tie cells. The top's repair buffers and resized cells,
which counted the ties, fell below the aim of 5,000.

Packet input hold
-----------------

The packet inputs' minimum delay is 0 ps from the register nearest the top's mean clock arrival,
and the ingress registers stand at the west end of the tree. Each new tree put them 20 to 85 ps
behind that register under the routed estimate, and the top's hold cells rose from 664 in
release 1.1 to 1,830 in the first trial. The attempts, each a trial build:

===============================================================  ================  ========
Change                                                           Hold cells        Repair
===============================================================  ================  ========
First trial (spares as sinks, hold repaired at the tree stage)   1,830             4,571
Packet inputs left to routing's hold repair                      1,302             4,583
Tree without BUFx4 (slower at routing than estimated)            1,817 at routing
Ingress branches hung one stage higher                           831 at routing
HB4 delay cell as the port buffer, at the port                   243               5,868
HB4 beside the register, spares held off the tree                903               4,636
Final spare grid (trial)                                         945               4,545
Inputs repaired 10 ps early at the ECO stage, for flat timing    1,292             4,545
===============================================================  ================  ========

Hanging the ingress branches higher moved the mean arrival and its reference register with them,
and gained about 5 ps. An HB4 at the port drove the wire to its register with 650 ps of slew and
failed setup on a far bit by 17.5 ps, and the whole repair that followed added 1,300 cells. The
HB4 beside its register keeps one cell a bit for most of the need.

The first clean rebuild (commit 8661d4d) then failed flat timing by 1.8 ps of hold at FF and
8.6 ps at SS on packet and scan inputs, while the top's own run met hold by 9.9 ps. Flat timing
counts the port budgets from the mean arrival over both levels, and ``make clock-levels`` put
the routed lanes' registers 20 ps (SS) and 11 ps (FF) before the top's own, the budget
partition's 36 and 15 ps. The ECO stage now repairs the hold of the packet and core scan
inputs with their minimum delay counted 10 ps early, which added 347 cells and gave flat hold
+10.8 ps at FF and +24.5 ps at SS (trial on the same layout). The hold cells now sit on the
packet inputs (670), on lane results captured by top registers (421) and on the scan inputs and
their port buffers. The aim of 600 stays missed, and the pending list gives the figure.

Figures of release 1.1 traced
-----------------------------

*Top hold cells, 1,069 in the rebuild of be3521f against 664 in that of 36a4b2f.* 371 of the 405
come from the packet inputs. The hop buffers of 36a4b2f moved 2,257 registers by under 10 um at
legalization, and the tree came out with 185 buffers on 10 levels against 174 on 9. In be3521f the
register that the port budgets count from (``u_delay_line.haul_row[434]``) shared 4 buffers with
the ingress registers, and the placement estimate put the ingress clocks 25.9 ps after it against
38.6 ps routed, so the tree stage padded too little and routing added 402 cells. In 36a4b2f the
reference (``u_ingress.dispatch_beat[64]``) shared 7 buffers with them, both estimates agreed
(34.8 and 37.7 ps), and routing added 8. The need before any hold cell was the same (-13.5 ns and
-13.2 ns of hold TNS at FF), so the drop came from padding once, not from a lasting change.

*Budget partition VSS drop, 0.141% in release 1.0 against 0.207% in 1.1 at 5% less power.* The grid
did not change. 130 VSS rails east of the west macro column start at x = 52.758 um, but the VSS M5
strap at 52.680 um ends 18 nm short of them, so each rail runs 2.622 um past its first via and is
fed from one side. The worst point in both releases is a cell on such a stub: in 1.0
``clkbuf_leaf_16_clk`` 0.894 um out, in 1.1 ``clkbuf_leaf_20_clk`` 1.542 um out and driving 43
registers instead of 32, which doubles the product of current and distance and adds about 0.4 mV.
In release 1.2's trial run (budget-x12) the worst VSS point is 0.899 mV (0.128%), since no leaf
buffer stands on a stub. The stubs remain.

Mutants and the hazard copy
---------------------------

Two core-reset segments at the end of the ``table_fill`` case, generated by the model, catch
budget mutant 106 (a stash step whose last entry is written does not count), top mutant 100 (a
dropped sweep step after a repeated one is passed over) and a copy of the budget engine whose
bucket-step hazard checks only cycles 27 to 30. The control draws of the budget partition and the
top rose from 17 to 18 of 20. Budget 100 only adds engine reads whose data nobody uses, and no
port shows it. Budget 109 and top 105 change which slot a kick-out move swaps into the stash and
the order of the moves, which the specification leaves open. Top 23 takes a counter about two
ring cycles later, inside the specification's window for a read in traffic, and top 107 lets
``ready`` rise 60 cycles earlier, inside the 128 to 600 cycles that it allows. None of these five
can be caught by a case that follows the specification.

Clean rebuild
-------------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of a8ba48e, in one call with
``build/`` empty, renewed ``runs/signoff.csv`` (runs lane-rec12, budget-rec12 and top-rec12).
An earlier call on 8661d4d ended 17 passed and 1 failed, at flat timing's hold (runs
lane-rec12a, budget-rec12a and top-rec12a), which led to the ECO stage's input margin above.
The release bars passed at the lane and the budget partition on that earlier build (lane-rel12,
budget-rel12), whose partition figures the later call reproduced exactly, since their flow
files did not change.

==================================  ====================  ====================  ====================
Release 1.1 -> 1.2                  ``qpv_lane``          ``qpv_budget``        ``pepino_qpv``
==================================  ====================  ====================  ====================
Setup at SS (ps)                    +32.3 -> +35.4        +40.0 -> +39.2        +80.9 -> +45.0
Hold at FF (ps)                     +8.6 -> +11.2         +13.4 -> +10.8        +12.6 -> +13.9
Power (mW)                          3.89 -> 4.09          40.40 -> 40.37        140.8 -> 141.6
Worst static drop (%)               0.310 -> 0.286        0.207 -> 0.128        1.339 -> 1.348
Placed cells, spares left out       30,484 -> 30,332      26,956 -> 27,316      20,282 -> 20,340
Spare cells                         0 -> 392              0 -> 392              0 -> 350
Die area (um2)                      7,949.2               15,059.0 -> 14,227.1  81,211.4 -> 77,945.7
==================================  ====================  ====================  ====================

Flat timing on the same call: setup +35.3 ps at SS, hold +10.8 ps at FF and +24.5 ps at SS in
both modes. The block places 168,984 cells, spares left out, against 169,174.

Class counts, 1.1 -> 1.2 (``make cell-classes`` on the two clean rebuilds):

==================================  ================  ================  ================
Class                               ``qpv_lane``      ``qpv_budget``    ``pepino_qpv``
==================================  ================  ================  ================
Registers                           5,494 -> 5,494    3,292 -> 3,292    6,329 -> 6,329
Clock gates                         11 -> 11          59 -> 59          2 -> 2
Clock tree buffers                  260 -> 295        205 -> 225        235 -> 347
Hold and delay cells                229 -> 198        12 -> 31          664 -> 1,292
Port buffers                        1,045 -> 1,044    247 -> 247        580 -> 579
Repair and resized                  10,883 -> 11,166  11,039 -> 12,202  5,240 -> 4,545
Other logic                         12,562 -> 12,124  12,102 -> 11,260  7,232 -> 7,246
Spare cells                         0 -> 392          0 -> 392          0 -> 350
==================================  ================  ================  ================

Not checked: the metal-only fix procedure itself, which no fix has used yet, and gate-level
simulation of the new ``table_fill`` segments beyond sign-off's own gate-level runs.

