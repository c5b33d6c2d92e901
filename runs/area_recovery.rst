Area recovery for release 1.1
=============================

Release 1.0 (commit de55f4c) places about 194,400 logic cells, of which 144,771 come from
synthesis and the rest were added by the layout. This record counts every level's cells by class
on the release 1.0 layouts before any change, so that each later figure compares with them.

Counting
--------

``make cell-classes`` runs ``scripts/cell_classes.py`` on each level's final DEF. A cell's class
comes from its master and its name in this order: taps, end caps, fill and decaps by master;
registers and clock gates by master; clock tree buffers by tracing every clock pin back to the
clock port through buffers, inverters and gates; port buffers (``input``, ``output``); hold
buffers (``hold``) and delay cells (``HB``); repair buffers (``rebuffer``, ``split``, ``remap``,
``max_length`` and the like) and cells whose master differs from the synthesized netlist; and the
rest of the logic. Each hold chain is then followed back to where its data starts and on to
where it ends. The script fails on a DEF whose cells have no LEF (``make cell-classes-bad``).

Release 1.0
-----------

Counted on the layouts of the clean rebuild of de55f4c (runs lane-clean, budget-clean and
top-clean). Placed cells leave out taps, end caps, fill, decaps, macros and partitions.

==================================  ==========  ==========  ==========
Class (cells)                       qpv_lane    qpv_budget  pepino_qpv
==================================  ==========  ==========  ==========
Registers                           5,494       3,321       5,277
Clock gates                         11          32          2
Clock tree buffers                  265         146         296
Hold buffers and delay cells        3,012       1,417       2,362
Port buffers                        1,046       246         0
Repair buffers and resized logic    10,409      14,985      15,459
Other logic                         12,523      13,447      6,356
Placed cells                        32,760      33,594      29,752
Cell area (um2)                     4,922.6     4,478.4     3,912.7
==================================  ==========  ==========  ==========

The block places 4 x 32,760 + 33,594 + 29,752 = 194,386 cells. The lane's delay cells include
386 ``HB`` cells that setup repair used as buffers.

Where the hold chains of each level start and end, as chains and cells. A chain is followed
through single loads only, so a few cells of branching chains are not counted here.

=====================================  ===============  ===============  ===============
Hold chains                            qpv_lane         qpv_budget       pepino_qpv
=====================================  ===============  ===============  ===============
Register to the next scan input        1,270 / 1,393    60 / 61          328 / 610
Input port to a register               950 / 1,013      240 / 344        233 / 431
Partition or macro output onward       0 / 0            0 / 0            310 / 631
Onward to a partition or macro input   0 / 0            42 / 69          67 / 153
Onward to an output port               127 / 136        2 / 2            1 / 2
Register to logic                      196 / 196        482 / 826        88 / 125
Logic to logic or a register           259 / 267        52 / 70          311 / 403
=====================================  ===============  ===============  ===============

Two causes stand out in the lane. Its shift paths from one register to the next scan input
carry 1,393 cells, because the chains were stitched by location before the clock tree was built,
so neighbours in a chain often hang on different branches of the tree. The 5% early and late
derates on the branches they do not share, with the tree's skew between gated and free branches
(about 28 ps at the clock tree stage), eat the flop's 33 ps clock-to-output. Its inputs carry
1,013 cells, because the port budget gave every input 15 ps of minimum delay from the lane's
mean clock arrival, while flat timing of release 1.0 at FF found the top's data at the lanes'
input pins 46 ps or more after that arrival. Beyond these, the router padded every hold end that
met its margin narrowly as well as those that missed it: in one lane stage one to ten missing
ends took 400 to 500 buffers.

The top's repair cells had three causes. The router buffered about 7,000 nets into and over the
partitions and macros against crosstalk, which no limit asks for. One trunk register set carried
the stream to both columns of lanes, and a write register in the spine fed the delay-line macros
in the south-east through chains of up to eight buffers. Setup repair after the tree sized and
buffered paths that already met.

In the budget partition the at-cap test of the eight slots added twelve rows of a 12 by 16 bit
product for every slot, and the stash and the background engine selected every register's next
value through muxes where a clock gate serves.

Fixes
-----

=====================================================  =======================================
Change                                                 Commit
=====================================================  =======================================
Chains stitched again along the clock tree, depth      f1b4941, 44441b1, b8a029c
first, each leaf's flops nearest first; the top's
chains start near their pins, long hops buffered
Partitions' minimum input delay 38 ps, from what the   f1b4941, 5462aa6 (integration notes,
top gives at FF                                        Partition port budgets)
Hold repair pads only the ends that miss, with delay   2363eed, f1b4941
cells freed only for hold repair
The router's crosstalk buffering off at the top        31cb52e
Stream carried by a trunk register per lane column,    6e0ad03, 6471357, 0f1a482
and by a haul and a write register to the macros,
each placed by its loads
Setup repair of the top on failing paths only          ddc97a2
Delay-line macros clocked two buffers ahead of their   32e4c03
write register
At-cap test by one multiple of RATE per two            7dc48e2
timestamp bits
Stash entries, engine words and other held fields      cafb1c5, d8b9f22, c2be631
behind clock gates
Shared selections in the lookup, registers that are    8b73d02, a29ed50, c68f502
constant or copies removed
The top's scan inputs carried to their chains by a     36a4b2f
BUFx12f every 60 um
=====================================================  =======================================

Release 1.1
-----------

Counted on the layouts of the clean rebuild of 36a4b2f by ``make cell-classes`` (runs
lane-rec11b, budget-rec11b and top-rec11b). The partitions came out cell for cell as in the
clean rebuild of be3521f (runs lane-rec11, budget-rec11), whose top column follows in
brackets where it differs:

==================================  ==========  ==========  ==========
Class (cells)                       qpv_lane    qpv_budget  pepino_qpv
==================================  ==========  ==========  ==========
Registers                           5,494       3,292       6,329
Clock gates                         11          59          2
Clock tree buffers                  260         205         235 (226)
Hold buffers and delay cells        229         12          664 (1,069)
Port buffers                        1,045       247         580 (587)
Repair buffers and resized logic    10,883      11,039      5,240 (6,897)
Other logic                         12,562      12,102      7,232 (6,838)
Placed cells                        30,484      26,956      20,282 (21,948)
Cell area (um2)                     4,824.4     3,852.8     3,399.0 (3,509.5)
==================================  ==========  ==========  ==========

The block places 4 x 30,484 + 26,956 + 20,282 = 169,174 cells, against 194,386 in release
1.0. The budget partition's synthesized cells fell from 26,105 to 21,674. The top gained
1,052 registers for the second trunk copy and the delay line's haul and write rows, and its
input buffers now carry a name of their own, so they count as port buffers.

=====================================  ===============  ===============  ===============
Hold chains                            qpv_lane         qpv_budget       pepino_qpv
=====================================  ===============  ===============  ===============
Register to the next scan input        9 / 11           4 / 6            0 / 0
Input port to a register               22 / 22          0 / 0            536 / 655
Partition or macro output onward       0 / 0            0 / 0            3 / 3
Onward to a partition or macro input   0 / 0            2 / 2            4 / 4
Onward to an output port               88 / 88          3 / 3            0 / 0
Register to logic                      4 / 4            0 / 0            0 / 0
Logic to logic or a register           104 / 104        1 / 1            2 / 2
=====================================  ===============  ===============  ===============

Against the aims
----------------

===================================  ===============  ===============  ====================
Aim                                  Release 1.0      Release 1.1      Met
===================================  ===============  ===============  ====================
Placed cells, whole block            194,386          169,174          yes, at most 170,000
Hold and delay cells, each lane      3,012            229              yes, at most 650
Hold and delay cells, budget         1,417            12               yes, at most 350
Hold and delay cells, top            2,362            664              no, at most 600
Repair cells of the top              15,459           5,240            no, at most 5,000
Synthesized cells, budget            26,105           21,674           yes, at most 22,000
===================================  ===============  ===============  ====================

The top's hold cells are almost all on the packet inputs (655 cells on 536 bits, and 1,025 on
535 bits in the rebuild of be3521f). The
specification fixes the packet inputs' minimum delay at 0 ps from the mean clock arrival,
and the ingress registers, now placed near their pins, are clocked up to 33 ps after that
arrival at FF (33 ps on the worst path of one build), so nearly every input bit needs a delay
cell. Three attempts did not bring the
top to 600: padding only the ends that miss (the top with release 1.0's stream fell to 335
hold cells, 275 of them on the packet inputs, but kept 15,370 repair cells), clocking the
ingress registers a buffer earlier (20 of 29 leaves moved, and the packet inputs still took
574 cells), and placing the ingress registers halfway between their pins and their loads.
A tester or MAC hold budget on the packet inputs would remove them, and the specification
does not give one.

The top's repair cells miss 5,000. Repair keeps 35% of the slew limit in hand at placement,
because the stream's long nets came out of extraction up to 30% slower than their estimate.
With 25% the top held 4,759 repair cells, and sign-off's electrical check found five pins over
the 320 ps slew limit (worst 0.3289 ns); with 30% it held 5,743. The first clean rebuild of
release 1.1 (commit 5399f15) held 5,120, and its top failed sign-off: the last flop of a chain
drove its ``scan_out`` buffer 280 um away (57.7 fF on its QN against 46.1 fF, and -289 ps on a
packet output), and a scan input that crosses the die to the budget partition missed setup by
51 ps under the few-cell repair. Commit b6ecddb buffers such hops every 60 um, and be3521f
runs the whole setup repair where the few-cell repair leaves a miss, which took the top from
5,120 to 6,897 repair cells and the block from 169,273 to 170,840 cells, 840 over the aim.
Timing comes first here, since the few-cell repair alone left a sign-off miss.

The whole repair ran for the scan inputs alone. Before it, at the tree, the worst paths ran
from ``scan_in[24]`` to ``scan_in[27]`` into the budget partition (-80 to -57 ps) and from
``scan_in[34]`` to the head of chain 34, a delay-line write register 400 um from its pin on one
unbuffered wire of 70 fF (-81 ps). The budget partition's inputs crossed 350 um behind three
repair buffers 110 um apart. Hop buffers on the straight way every 60 um now carry both kinds
(36a4b2f). Placed before global placement, they were pulled together and left a gap of 180 um;
placed once the cells are, they hold their places. A BUFx4 took 79 ps a hop at placement and
left the budget partition's inputs 109 ps short, and a BUFx8 12 ps short, while a BUFx12f left
76 ps to spare. With them the few-cell repair meets at every stage and the whole repair no
longer runs: the top holds 5,240 repair cells, the block 169,174 cells, and setup at SS stays
+80.9 ps at the top (top-rec11b). The top also needs 664 hold cells where it needed 1,069,
with a clock tree of nearly the same size (144 leaf buffers against 143); where that change
comes from was not traced.
Of the 5,240, 638 are tie cells on the delay-line macros' constant pins, one for each
``wmask_in`` bit and enable, whose 5 fF inputs would load one tie with 320 fF a macro.

Sign-off figures
----------------

=====================  =============  =============  ======================
Figure                 Release 1.0    Release 1.1    Runs (release 1.1)
=====================  =============  =============  ======================
Lane setup, SS         +37.7 ps       +32.3 ps       lane-rec11b,
                                                     budget-rec11b,
                                                     top-rec11b
Lane hold, FF          +9.7 ps        +8.6 ps
Lane power             3.93 mW        3.89 mW
Budget setup, SS       +28.2 ps       +40.0 ps
Budget hold, FF        +11.6 ps       +13.4 ps
Budget power           42.48 mW       40.40 mW
Top setup, SS          +115.9 ps      +80.9 ps
Top hold, FF           +12.1 ps       +12.6 ps
Top power              142.1 mW       140.8 mW
=====================  =============  =============  ======================

Release bars and hand-off
-------------------------

On the clean rebuild of 36a4b2f, with ``runs/signoff.csv`` renewed from it, the release bars
(``signoff run --release``) gave SIGNOFF PASS at all three levels (runs lane-rel11b,
budget-rel11b and top-rel11b), and ``make handoff`` then wrote its 54 files from the same
build, with pin order tables equal to those in ``doc/pins``. The project's own checks in that
``make signoff`` call (flat timing, clock levels, the reset check and scan shift at every
level) passed. On the clean rebuild of be3521f the release bars had passed at the lane and
the budget partition (lane-rel11, budget-rel11).

Not checked
-----------

* The top's release bars on the clean rebuild of be3521f: that run was stopped unfinished once
  the scan inputs' hop buffers were seen to remove the whole repair, and release 1.1 moved to
  36a4b2f.
* The per-unit counts rest on the synthesized netlists, not on the layouts.
