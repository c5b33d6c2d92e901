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
so neighbours in a chain often hang on different branches of the tree, and the 5% early and
late derates on the branches they do not share, with the tree's skew between gated and free
branches (about 28 ps at the clock tree stage), eat the flop's 33 ps clock-to-output. Its inputs
carry 1,013 cells, because the port budget gives every input 15 ps of minimum delay from the
lane's mean clock arrival, while the lane's own registers are clocked up to 20 ps after it.
