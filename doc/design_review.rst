=========================
pepino-qpv design review
=========================

The plan of pepino-qpv was reviewed twice before design work. Each review worked
concrete cases through the plan by hand and reported only faults that it could show
with a failing case. The first review read the requirements and the first plan and
found the faults 1 to 10. The second review read the fixed plan and found the faults
11 to 16. Every fault was fixed in the plan before the RTL was written, except for the
residual risk noted under fault 13. The area recovery of release 1.1 changed the stream's
distribution, the partitions' input budget, the scan order, the delay-line clocking and the
at-cap test, and a third review read the requirements and the changed plan and found the
faults 17 to 21. Release 1.2 derived the outline again and added spare cells to every
level, and a fourth review read the requirements and that plan and found the faults 22 to
27. Release 1.3 adds the register ``CONTROL`` and the Malformed drop as a metal-only ECO, and
a fifth review read the requirements, the change request and the plan with the ECO script
and the RTL patch, and found the faults 28 to 32. Release 1.4 moves the clock to 0.8 ns
and changes RTL paths, the synthesis aim and the top's clock tree, and a sixth review read
the requirements, the speed grade's requirements and the changed plan, and found the faults
33 to 40. The refresh sweep's rules for floods that leave free cycles change the budget
engine's scheduling, and a seventh review read the requirements, the changed plan and the
interface's Background work and found the faults 41 to 45. The engine was then changed so
that requests never drop a bucket step, each word is written as soon as it is refreshed,
kick-out moves leave a flooded bank's free cycles to the steps, and each bank ages in
rounds, which mends the faults 41, 42, 43 and 45. An eighth review read the requirements,
the changed plan and the interface's budget sections and found the faults 46 to 53.

The runs named in the last column are runs of the top-level testbench. The floorplan
check holds the placed design to the floorplan and scan targets of the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - New addresses X and Y one cycle apart in a bucket with one free slot both take
       that slot, and Y overwrites X. In the order X, Y, X the second X forwards only
       from Y and writes *B* + refill - 64 over the first X's *B* - 64, so a source
       interleaved with another loses every other charge.
     - high
     - At cycle 26 the row image is patched with the slot writes and stash changes
       decided by the requests ahead. Slot and victim choice skip claimed slots, and
       budgets, timestamps and flags are forwarded.
     - ``charges``, ``table_fill``, the assertion that an address is stored at most
       once, and the model check of the budget pipeline
   * - 2
     - P1 leaves 936 bytes, the tick advances, and P2 follows one cycle later. P2 writes
       872 instead of min(936 + 64, 2,048) - 64 = 936, so a source that sends every
       cycle never refills.
     - high
     - The refill increment from the predecessor's timestamp is computed at cycle 27.
       The one-cycle loop at cycle 28 adds it, less the length, to the forwarded budget
       and clamps to the cap less the length.
     - ``charges``
   * - 3
     - 2,056 new sources fill the table and the stash, and every later new client is
       dropped as no room until a reset. An entry idle for 4,100 ticks reads an age of
       4 and is underfilled. At one request a cycle, kick-out and sweep never run.
     - high
     - Each way has two banks and a lookup reads one bank per way, so background work
       always has free banks. Inserts replace idle unvalidated entries. A refresh
       sweep visits every bucket within 2,048 ticks, restamps it, and frees entries
       idle past a configured age.
     - ``table_fill``, ``idle_wrap``
   * - 4
     - A 4,000-byte DNS reflection answer in three fragments is never charged. 64-byte
       Handshake packets to port 443 and packets with an IPv6 destination options
       header pass at line rate unchecked.
     - high
     - First fragments are classified by their UDP header and later fragments are
       charged to a stored source. IPv6 extension headers are skipped inside the
       window. Other long headers follow the short-header budget rule.
     - ``protocols``, ``malformed``
   * - 5
     - A commit with a new seed makes every stored address miss. Validated clients are
       dropped, and the stash fills with inserts of unreachable buckets.
     - high
     - The seed is taken only when the table is cleared after a core reset, never at a
       commit.
     - ``idle_wrap`` (seed committed in traffic, lookups still hit)
   * - 6
     - A ring reset clears the commit toggle, and the core sees a toggle and loads
       default keys. A counter read during a core reset gets no acknowledge. A core
       reset after half of a key's words were written reloads an uncommitted key.
     - high
     - The commit is a four-phase handshake that acts only on a rising request. Core
       ready is synchronized into the ring domain, and core reads answer with an error
       while it is low. A ring-side uncommitted flag gates the reload after a core
       reset.
     - ``reset_core``, ``reset_ring``, ``ring_config``
   * - 7
     - The budget partition cannot start at 52% in 124 x 82 um. 10,168 um\ :sup:`2` less
       4,494 um\ :sup:`2` of macros and 2,546 um\ :sup:`2` of halos leaves
       3,128 um\ :sup:`2` for about 2,590 um\ :sup:`2` of cells, which is 83%. Growing
       it downwards closes the trunk opening to 11 um, about 400 tracks for 529 bits
       and more.
     - high
     - The outline grows to about 356 x 178 um, the budget partition to 140 x 90 um and
       the spine to 54 um, which keeps a 26 um opening. The gaps in front of macro pin
       edges are sized from the pin escape.
     - Floorplan check (utilization) at the first placement, and global-route overflow
       at the opening
   * - 8
     - New 16 um sensor bump pads would sit 5 um from the array pads of a 30 um array,
       and only one fits above the 18 um window. The other lands on core M9 and shorts.
     - medium
     - The sensor pair takes the two nearest array sites, one of each rail. Core M8 and
       M9 are cut under them and along the pair's path, and IR drop is run with those
       sites missing.
     - Power grid and IR checks of the core and of the sensor supply
   * - 9
     - A lane needs about 4,500 flops at three round units and 5,150 at four, so four
       chains of at most 1,000 flops fail the chain-length check at the first
       synthesis.
     - medium
     - Chain counts follow each level's flop count, 6 per lane, and the top's count K
       is fixed at the first synthesis, about 36.
     - Floorplan check (chains), scan shift simulation
   * - 10
     - A SipHash round at SS takes about 0.83 ns in SLVT and about 1.2 ns in RVT by
       estimate, and the round units are about a third of all cells, against an SLVT
       limit of 35%.
     - medium
     - SLVT goes only on the round units' adder paths, and the share is tracked from
       the first placement.
     - Vt mix check at each placement
   * - 11
     - The refresh sweep restamps every entry it visits. A source that left long ago
       then looks as fresh as an active one, so idle entries are never freed and the
       table fills again.
     - high
     - Each entry carries a two-bit idle count. An aging pass advances it, a charge
       clears it, and the entry is freed when it reaches the age limit of its kind.
     - ``table_fill``, ``idle_wrap``
   * - 12
     - A charge four cycles after another charge to one address reads the row on the
       edge at which the first charge writes it. The macro gives undefined data, and the
       second charge starts from it.
     - high
     - The row patch at cycle 26 also covers the two write stages W1 and W2. The SRAM
       simulation model returns unknown data for a read of the row written on the same
       edge, so a missing patch shows in simulation.
     - ``charges`` (distances 1 to 4), the model check of the budget pipeline
   * - 13
     - A flood from one source reads the same bank in both ways every cycle, so kick-out
       and sweep steps on that bank never run.
     - medium
     - A lookup whose buckets equal those of the lookup one cycle ahead takes that
       lookup's patched row instead of reading the macros. A flood from many sources
       whose buckets all fall in one bank can still starve that bank. The sweep passes
       over a bank that requests hold for 256 cycles, or at any wait after 3,072 ticks
       of a pass, so such a flood never holds the other banks or the stash. Busy banks
       take turns across passes, so a bank left one free cycle in 40 is still visited
       in time. A bank read in every cycle is not refreshed while the flood lasts. The
       seed does not keep a sender from aiming at that bank: bit 7
       of each bucket does not depend on 36 of the address bits whatever the seed, so the
       IPv4 addresses that differ from a known one only in those bits read both of its
       banks. The risk stays open, and the design fails this case.
     - ``charges``, ``minsize``, ``idle_wrap`` (a flood with one free cycle in 24),
       ``ring_config`` and ``reset_core`` (floods with one free cycle in 200 and in 48),
       ``table_fill`` (a flood with none). The starved bank's own entries fail the case ``flood_held``, which is
       listed in the README.
   * - 14
     - The plan left open what a packet whose tag check failed does to the table. A
       forged token could insert an entry or set the validated flag.
     - high
     - A failed check makes no budget request. The validated flag is set only by an
       Initial packet whose tag and age checks both passed.
     - ``protocols``, ``key_rotation``
   * - 15
     - Stash entries are never refreshed. Their timestamps wrap, and an entry that
       reached 16 moves stays in the stash for good.
     - medium
     - Each sweep pass also visits the stash, refills, restamps and ages its entries,
       and restarts their move counts.
     - ``table_fill``, ``idle_wrap``
   * - 16
     - A packet to server port 443 from source port 53 matches both a QUIC class and
       Reflection, and the plan gave no order.
     - medium
     - The classes have a fixed priority: later fragment, then the QUIC classes of the
       server ports, then Reflection, then Other.
     - ``protocols``
   * - 17
     - The 38 ps minimum input budget of the partitions adds clock to QN (36 ps) and the
       inverter (12 ps) and takes 7 ps of skew, but leaves out the 5% early derate on
       the data path and on the top's clock path, and the late derate on the partition's,
       which together could take the top's 41 ps down to about 27 ps at FF.
     - medium
     - The figures of the derivation are early-derated arrivals at FF, which is how the
       budget's reference (the partition's mean arrival) and the top's registers are
       measured, and the partition's own late capture is timed inside its sign-off
       against that reference. Flat timing at FF proves the budget at every partition
       edge in both modes.
     - ``make flat-timing`` (worst hold across each partition's edge)
   * - 18
     - The derivation rests on a gate behind every top register that feeds a partition,
       and nothing enforces it. A top register that stored the complement would drive
       the pin from QN directly.
     - low
     - Synthesis keeps every register uninverted by name, and the only scan flop has a
       QN output alone, so an inverting gate always stands between a top register and a
       partition pin. The top's own run times the partitions' hold checks at their pins
       and pads any path that gives less.
     - The top's whole run, flat timing
   * - 19
     - If 3 ``RATE`` had a register of its own, it would follow a commit of ``RATE`` one
       cycle late, and for that cycle the at-cap test would mix the old and the new
       ``RATE``.
     - medium
     - 3 ``RATE`` is formed from the ``RATE`` register without a register of its own, so
       every multiple follows a commit in the same cycle. The plan says so.
     - ``ring_config``, ``charges``
   * - 20
     - Digits taken from the stored timestamp give ``RATE`` * (``now`` - *timestamp*),
       which is wrong when the timestamp is ahead of ``now`` after a wrap.
     - low
     - The test adds ``RATE`` * 4096 when the timestamp is ahead of ``now``, so the age
       is taken modulo 4096. The plan says so.
     - ``idle_wrap``, ``charges``
   * - 21
     - The plan still described the chains as stitched by location and the delay-line
       macros as clocked from a leaf, after both had changed.
     - medium
     - The plan's clock tree and scan sections describe the second stitch along the tree,
       the top's chain heads and hop buffers, and the macros' clock two stages above the
       leaf.
     - The scan shift simulation of every chain, the top's whole run
   * - 22
     - Seven rows of bumps in a die of 196.5 um leave the pads 0.24 um from the south
       edge and 0.26 um from the north edge. Two instances abutted north to south would
       put rows of pads 0.5 um apart in a 30 um array.
     - high
     - Keeping 7 um of clearance at each edge would take 210 um of height, over the
       outline's goal. The array continues the chip's 30 um grid when the instances stand
       on a pitch of 210 um north to south and 420 um west to east, which the plan and
       the integration notes give as a placement rule of the chip.
     - No test of the block: a chip-level rule, stated in "pepino-qpv integration"
   * - 23
     - A fix that adds a condition to an existing enable must move that enable pin to a
       spare gate's output. The procedure only freed spare inputs, so the spare output
       would join the old net as a second driver, and the ``[frozen]`` table as written
       forbade the change at the existing cell.
     - high
     - The procedure disconnects the existing pins that the fix drives anew. The frozen
       table keeps ``base_layers``, ``pins``, ``pin_order`` and ``outline``, not the
       netlist, and the spares need no exception because they are in place before the
       fix.
     - None until the first ECO, whose sign-off configuration carries the table
   * - 24
     - The layers that a fix may change started at M2, although the router also uses
       M1 outside the cells, the via lists reached one level too high, and the frozen
       table held none of the lower power grid.
     - medium
     - A fix changes wires on M1 to M6 and vias V1 to V5 in a partition, M1 to M7 and V1
       to V6 in the top. The frozen table holds M8, M9, V7 and V8 in the top, and
       sign-off's grid check holds the supply network below them.
     - None until the first ECO
   * - 25
     - The plan stitched the top's spare flops into a ``clk`` chain before one module
       moved to ``ring_clk``, which would mix clocks in that chain, and the scan table
       left the 330 spare flops out.
     - medium
     - The module moves to ``ring_clk`` before the first stitch, as placement does it,
       and the scan table counts the spare flops (31,914 scan flops in all, chains of at
       most 925).
     - The stitch's clock grouping, the floorplan check of the chains, the scan shift
       simulation
   * - 26
     - Along routing, the egress region's corners lie up to 35.5 um from the nearest
       module of its 2 by 4 grid, while the check measured a straight line without
       saying so.
     - medium
     - The plan states that ``make spare-cells`` measures the straight-line distance
       between cell centres, and that corners lie up to about 36 um away along routing.
       The grid is kept, since a third row would take the top over 2%.
     - ``make spare-cells``
   * - 27
     - Figures that disagree between sections: the die's width change, the trunk opening
       before and after snapping, the top's margin of eight rows, the trunk over the
       sensor on M6 alone, the opening's wire count without the partition's scan and
       clock pins, each pad's strap cover, the spare names and outputs, the scan flop's
       single ``QN`` output for a register fix, and the tie cells' fanout.
     - low
     - Each figure is corrected in the plan, and figures of earlier releases are named
       as such.
     - Review of the plan against the final DEFs
   * - 28
     - The RTL patch adds 0x3A to the writable range, which opens the shadow bank's clock
       gate on a write to ``CONTROL``, while the spare gates leave that enable alone, so
       the two were said to differ at the gate.
     - high
     - None needed. Sign-off proves a clock gate as an enable, and a write to 0x3A
       changes no shadow field, so every register's next state agrees. The run record
       names the RTL signal behind each tapped net.
     - Sign-off's equivalence and RTL checks of the ECO'd top
   * - 29
     - The claim that M6 and M7 stay was not enforced. A tapped net on M6 or M7 would be
       laid anew by the router, and a change there was only printed.
     - medium
     - The ECO script stops before routing when a changed net has wiring above M5, and
       fails when the old wiring of a tapped net changes there. The ECO's ``[frozen]``
       table holds M6 to M9 and V5 to V8.
     - Sign-off's frozen check of the ECO'd top, the change list's mask table
   * - 30
     - The plan put the drop module beside the verdict registers, while the first
       alignment register stands in the egress region across the channel, on a 1 GHz path
       with no slack given.
     - medium
     - The plan gives the register's place. The drop gates stand beside the verdict and
       counter strobe registers at the spine's east end, and the long net runs on M4 and
       M5 to the alignment register.
     - Setup and hold through the changed nets in the ECO's timing report and sign-off's
       slack check
   * - 31
     - No test wrote ``CONTROL``, so the new logic could be left out or inverted and every
       run would still pass.
     - medium
     - The patched model writes new cases into the ``malformed``, ``ring_config``,
       ``reset_core`` and ``reset_ring`` runs, which fail on the release 1.2 RTL.
     - The four runs on the patched RTL, and six hand-made mutants of the new logic
   * - 32
     - The script checked the driver of each tapped net but not that a rewired register
       input was still on the net it was drawn on, so a cell put in between would be
       bypassed.
     - low
     - The script checks each register input's net before it rewires it and stops when
       it differs.
     - The ECO script's own check
   * - 33
     - With three round units and a packet every four cycles, a unit reloads on the edge
       that ends its twelfth round. A fold half XORed a cycle later would then read the
       next packet's state, and every tag would fail.
     - high
     - None needed in the RTL. Both halves are registered in the result stage at the edge
       that ends the last round, before any reload reaches them. The plan now says so.
     - ``workload``, ``minsize`` and ``key_rotation`` at 0.8 ns, whose tags must verify
   * - 34
     - The table macros' port gates sit at the root of the partition's tree and their
       enables follow the hash's bank bits, which by the plan's figures leaves 465 to 515 ps
       for about 615 ps of logic.
     - high
     - The first hash round moved ahead of the request register, so the bank bits come
       from the registered folded word through the last round only. The routed partition
       is judged with its gating checks, and the macro port gates met in the trial layout.
     - Sign-off's slack check of the budget partition (gating checks included)
   * - 35
     - Dynamic power scaled by 1.25 puts the top near 164 mW and its drop at about 1.56%
       over the die and 1.60% at the delay line, over its 1.5% share.
     - high
     - The grid is derived again at the grade's power (plan, section Power).
     - Sign-off's ir check at every level
   * - 36
     - The listed changes add more cell area than the 7 um2 of headroom left in the lane at
       58%, and the lane's die goal of 8,030 um2 leaves 1.2% of growth.
     - medium
     - The outlines are derived again from the grade's netlists. The lane's die goal is
       missed after three attempts and stands in the pending list with its figure.
     - Sign-off's goals check; the run record's area attempts
   * - 37
     - The budget partition's registers stood 36 ps before the top's mean arrival, which
       leaves 4 ps in the 40 ps window, and the 220 ps input budget assumes 20 ps of skew.
     - medium
     - The clock level check holds each partition within 5% of the period (40 ps) of the
       top's mean at 0.8 ns, and flat timing proves the ports across both levels.
     - ``make clock-levels`` and ``make flat-timing``
   * - 38
     - Moving a late ingress register's leaf buffer one stage up cuts the hold slack of its
       inputs by the same 45 ps, which could add delay cells, and one fixed step cannot
       correct an 85 ps offset.
     - medium
     - The step moves only registers more than 15 ps late, in up to three passes, and prints
       the window it leaves. The hold and delay cells are counted against the pending aim.
     - Sign-off's clocks check at SS and FF; the cell classes in the run record
   * - 39
     - The engine's words lost their reset while they are the table clear's data, and the
       ring copy of ``CONTROL`` had no stated reset.
     - medium
     - The engine drives zeros by a select while the table is cleared, not from its words.
       ``CONTROL`` is a field of the shadow registers with the reset value 0.
     - ``reset_core`` and ``reset_ring`` at 0.8 ns, and the four-state reset check
   * - 40
     - The plan's clock table and crossing bound still read 1.0 ns, and it said nothing of
       the ring ratio or of the registers that count core cycles.
     - low
     - Fixed in the plan and the integration notes.
     - Reading of the plan
   * - 41
     - Validated sources whose entries sit in one slot of a bank send in 47 of every 48
       cycles. Their writes keep that slot's macro busy in the bank's free cycle, so the
       step waits for that macro, the pass passes the rest of the bank over, and the bank
       moves on by one bucket a pass, so the refill of its entries wraps.
     - high
     - A word now waits only while the lookup writes its own macro or a request reads the
       step's own row, and the slot that waited last is refreshed first, for the fifth
       cycle after the step's read, in which the lookup writes nothing into the bank.
     - ``flood_slot_writes``, ``floods_slot_writes``, ``floods_slot_writes_half`` and
       ``floods_slot3_writes`` (``make bench-floods``)
   * - 42
     - Stash entries whose buckets lie in the flooded banks keep a kick-out move waiting.
       The move takes turns with the steps, so each step needs two free cycles, and one free
       cycle in 48 no longer covers the flooded banks' 256 steps in 4,096 ticks.
     - high
     - While steps are due, a kick-out move takes its turn only when its bank was free in
       the cycle before, so the steps of a flooded bank keep its free cycles.
     - ``flood_stash_moves`` and ``floods_stash_moves`` (``make bench-floods``)
   * - 43
     - A source that is not stored and finds no room sends packets that may insert every 4
       cycles. Its requests drop the step of its buckets twice in every pass, so the other
       entries of those buckets are never visited.
     - medium
     - Requests no longer drop a bucket step. A slot that the lookup writes after the
       step's read is left to that request, and a request that writes after the step
       refills from the older word, which gives the same budget.
     - ``no_room_repeats`` and ``floods_no_room`` (``make bench-floods``)
   * - 44
     - The interface spoke of a stash step being dropped, which reads as the whole step, so
       one source of a full stash could keep its other seven entries from their refresh.
     - medium
     - The interface says that the refresh of one stash entry is dropped and repeated once,
       and that the stash step then goes on to the next entry, as the RTL does.
     - Bench run ``reset_ring``, its last segment
   * - 45
     - Where the turn of busy banks settles at half of them a pass, a bucket can be visited
       only on passes of one parity, so with ``AGE_SHIFT`` 1 its entries never age and are
       never freed.
     - medium
     - Each bank ages in rounds of its 128 buckets, and every aging pass leaves each bank
       one aging round owed, which its next round takes.
     - ``aging_parity`` (``make bench-floods``)
   * - 46
     - Absent sources that read one row of each of two banks in every cycle kept both
       steps from their words' writes. Each step gave way after 8 cycles and read its row
       again at its bank's next free cycle, every read cleared the 256-cycle count, and the
       later buckets of both banks were never visited.
     - high
     - A bucket step holds its words until they are written, the count runs through its
       write, and a step held there for 256 cycles leaves its bucket, whose bank resumes at
       the next bucket. No fix for the held bucket itself: writing a row while a request
       reads it would need the step's words forwarded into the lookup's row image at cycle
       28, by estimate 500 gates on its longest path, and the die goal leaves about 40 um2
       of cells. The interface lists it among the exceptions, and a row follows from the
       seed.
     - ``charges``, segment of steps held at their write (``sweep_write_stall``)
   * - 47
     - The interface did not say whether a step reads a bank that is free in the current
       cycle before it moves to another bank that was free in the cycle before. Where two
       banks each have one free cycle a period, one cycle apart, a move first would miss
       one bank's free cycle in every period.
     - medium
     - No change to the RTL, which reads the current bank first. The interface now says
       that a move takes effect in the next cycle and that a step reads its bank in any
       cycle in which the bank is free.
     - Reading of the RTL, no case
   * - 48
     - An insert that read a bucket before the step wrote it moves an entry to the stash as
       a victim with the timestamp from before the step. In a long pass whose stash step
       has already run, that entry is next visited more than 4,096 ticks after the step
       before, and its refill wraps.
     - high
     - No fix. The victim would need its refilled word, a second refill in the lookup, or
       the step's words forwarded into the lookup's row image, and neither fits the die
       goal. Holding the step's writes while such a request is in flight stops the step
       for good under a source that finds no room. The interface lists the case.
     - Listed miss ``victim_stamp`` (``make bench-misses``), which fails
   * - 49
     - The interface did not say what a step reads when the lookup writes its row on the
       edge of the step's read, which the macro returns as undefined.
     - medium
     - No change to the RTL, which takes such a word from the lookup's write stage. The
       interface now says so.
     - Reading of the RTL, no case
   * - 50
     - The stash step runs early in a pass with a wait for a busy bank and last in the next
       pass without one, so two stash visits can be two long passes apart, more than 4,096
       ticks.
     - high
     - No fix. A stash step at a fixed point of every pass would change the order of every
       pass that the testbench and the interface rely on. The interface lists the case.
     - Listed miss ``stash_gap`` (``make bench-misses``), which fails
   * - 51
     - A kick-out move could run while a step still holds refreshed words of the same row,
       so both write one slot and an entry is stored twice.
     - high
     - Not a fault of the RTL: a step holds the engine until its words are written or it is
       passed over, and then drops the words it holds. The interface now says so.
     - Reading of the RTL, no case
   * - 52
     - An entry that moves between its buckets and the stash within one aging pass can be
       aged by each visit that it meets, so it is freed before its idle count has seen
       enough aging passes.
     - medium
     - No fix beyond the hold-back of moves after an early stash step. The README lists it
       among the weaknesses.
     - Reading of the RTL, no case
   * - 53
     - The plan said that a lookup with the same buckets as the one ahead skips its read,
       where the interface says the same source. The plan gave 2,048 ticks as the
       timestamp's reach. The fifth cycle after a step's read is not free of lookup writes
       where the request of that cycle skipped its read, and a kick-out move was said never
       to cost a due step.
     - low
     - The plan and the interface now say the same source, 2,048 ticks as half of the
       4,096, the fourth or fifth cycle, and that due steps and moves take turns.
     - Reading of the plan
