Dinajpur-HAU specification
==========================

Dinajpur-HAU computes curve and hair hit attributes for one ray-tracing core. It takes up to two
curve hits per cycle from traversal, evaluates each hit's cubic segment by de Casteljau in one of
four bank partitions, rebuilds the hit point and normal in the finish partition, and returns one
336-bit record per hit, out of order and identified by its tag. The block is built in ASAP7 with one
clock of 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The ports, the record layouts and the outcome wherever requests meet are given in the interface
specification. Figures marked *measured* come from a recorded run, which the text names. The
synthesized and placed figures come from the run records *Trial synthesis and sizing* and *First
placement of every level*. Every other size, delay and power figure here is a plan estimate. The memories have typical
timing views only and the top is placed against abstracts of its partitions, so placed timing is an
estimate as well.

Units
-----

The design has three levels. The four banks are one hardened layout, placed R0 four times.

================  ===========================  ==================================================
level             instances                    contents
================  ===========================  ==================================================
``hau_top``       one                          intake FIFO, distributor, slot allocator, reset,
                                               fill and request ports
``hau_bank``      ``u_bank0`` (north-west),    hit queue, caches, MSHRs, miss queue, ready
                  ``u_bank1`` (north-east),    buffer, evaluator, feedthrough stations
                  ``u_bank2`` (south-west),
                  ``u_bank3`` (south-east)
``hau_finish``    ``u_finish``                 result FIFOs, parking store, hit point, normal,
                                               result port
================  ===========================  ==================================================

A hit goes to bank b = ``seg_id[1:0]``. Row b[1] selects the north (0) or south (1) bank row and
column b[0] the west (0) or east (1) bank of the row.

Size
----

================  ===================  ============================  ============================
level             cells, plan          cells, synthesized            cells, placed (*measured*)
                                       (*measured*)
================  ===================  ============================  ============================
``hau_top``       30,000 of its own    15,792                        21,305
``hau_bank``      58,000 each          48,853                        55,715
``hau_finish``    70,000               73,530                        79,534
================  ===================  ============================  ============================

Counts include the macros. The placed counts also hold the scan flops, port buffers and repair
buffers, but not the tap cells. With the bank counted four times the block has 323,699 cells after
placement.

We synthesized the bank at every value of ``LERP_LANES``. One, two and three lanes gave 30,732,
35,857 and 43,238 cells. Four lanes come nearest to the plan's bank estimate and give the
throughput below, so the bank is built with ``LERP_LANES`` = 4.

Both bank counts predate two changes that the first placement asked for, a register on
``bank_id`` at its pins and a second copy of the fill station register for the south pins (see the
bus plan, section Buses). Together they add 520 flops to each bank.

Pipeline
--------

We count edges from E0, the edge at which the intake port accepts a hit and writes it into the
intake FIFO.

* The intake FIFO (four entries, fed by both lanes, lane 0 first) sits in the west strip. Records
  leave it in intake order, at most one per row bus per cycle. A configuration that came on lane 1
  is dropped when it reaches the head, in its place in the order.
* The distributor sends a hit to its row bus when it holds a hit-queue credit of the bank and a free
  parking slot of the row's half, and gives it the lowest free slot. The hit bus record and the park
  lane record leave on the same edge (E1 at the earliest). A configuration needs a credit from all
  four banks and goes on both row buses at once.
* The west bank of a row writes its hit queue from the row bus at E2 and forwards the record through
  its station, so the east bank writes its queue at E3.
* The bank looks up one hit per cycle in three stages. In L0 the queue head drives the SRAM
  addresses. In L1 the tag compare, the parity and valid checks and the attribute word select complete
  in the SRAM read cycle and are registered. In L2 a hit goes to the ready buffer and a miss to the
  miss queue.
* The evaluator runs ``LERP_LANES`` binary32 lerp lanes on a modulo schedule of period
  P = 24 / ``LERP_LANES`` cycles (P = 6 at four lanes). A lane returns a lerp 10 cycles after its
  operands (an operand register, then a subtract, a multiply and an add of three stages each). A hit
  starts only on phase 0 of the schedule, or at once when no hit is in flight, and only while the
  bank holds a finish FIFO credit. From start to result the evaluator takes ``EVAL_LATENCY`` cycles,
  which is 51, 46, 41 and 39 for one to four lanes.
* Each bank holds ``FINISH_FIFO_DEPTH`` = 10 credits of its finish FIFO. A credit comes back at the
  earliest 46 cycles after the start that took it (39 in the evaluator, the result register, the
  east station, the finish input register and FIFO, the credit pulse and its station), and a start
  waits for phase 0, so the loop takes 48 cycles, or 54 when the round-robin pick delays a pop.
  Full rate needs 48 / 6 = 8 credits, and 54 / 6 = 9 under that delay: with 8 the spread workload
  fell to 602 hits per kcycle on some draws. With 10 every draw we tried (seeds 1 to 12) gives 667,
  with one credit to spare over the delayed loop.
* The bank's result register feeds the bank result bus. A west bank's result passes the east bank's
  station on its way to the finish input register.
* The finish partition picks one FIFO head per cycle in round robin, reads the parked ray, and forms
  P = O + tD, V = P - C and N = V x recip(w) in a pipeline of 23 stages, of which the reciprocal takes
  19 (a seed register and two Newton-Raphson steps). Where the radius takes the bypass the pipeline
  multiplies V by 1.0 instead of recip(w). That gives N = V exactly for every value the adder
  produces, so no separate select is needed.
* The whole finish pipeline advances only while the one-entry result buffer in front of the port
  registers is empty. The condition is a register, so ``res_ready`` reaches only the port registers
  and a few flops. When a result leaves the port, its slot is released towards the distributor.

Throughput follows from the evaluator period. Spread hits go to the four banks evenly, each group
of four consecutive hits to all four. They keep all four banks busy, so the block finishes
4 / P = 2/3 hit per cycle at four lanes. Hits whose banks are random give less. Gathered hits all go to one bank and give 1/P = 1/6.
The testbench measured 667 spread and 167 gathered hits per thousand cycles on the RTL (*measured*,
runs ``workload`` and ``gathered``).

The three fixed latencies that the specification limits are measured by the latency bench and
listed with their limits in the bus plan, section Buses.

Miss handling
-------------

Each bank has 4 segment MSHRs, 4 attribute MSHRs, a miss queue of 4 entries and a ready buffer of 2
entries. A miss to a line that a busy MSHR of the same kind already holds merges into it. The rules
below were fixed while the miss protocol was model checked (see Verification). Cycle names follow a
hit: L0 is its lookup cycle, L1 and L2 the two after.

* The fill station register of a bank is loaded together with a flag that says whether the fill is
  for this bank. While the flag is set no lookup starts, even when the fill's MSHR is idle, because
  the SRAM port is given to the fill before its MSHR is checked. A fill-write cycle is such a cycle
  in which the fill's MSHR is busy. At its edge the bank writes the tag and data SRAMs at the line's
  index, sets the valid flop, frees the MSHR and completes the miss-queue entries that wait on it,
  all from the fill data. A fill for another bank changes nothing, and one for an idle MSHR of this
  bank only takes the lookup cycle.
* A hit in L1 whose compare missed, during a fill-write cycle for its line, takes the fill data
  (bypass in L1). A hit in L2 that still lacks a line, during a fill-write cycle for that line, takes
  the fill data and neither merges nor allocates (bypass in L2). Without the L2 bypass the hit merges
  into the MSHR that is freed at the same edge and waits forever.
* Merging and bypass compare the full line id (``seg_id`` or ``strand_id``), never the index. The L1
  bypass uses the MSHR match taken in L0, which is exact because an MSHR allocated or freed at the L0
  edge cannot be filled in the L1 cycle. L2 decides between merge and allocation on the MSHRs as they
  are in that cycle, and allocates the lowest idle one. An MSHR freed at an edge is not allocated at
  the same edge.
* A lookup starts only while the free miss-queue entries, the idle segment MSHRs, the idle attribute
  MSHRs and the free ready-buffer entries each outnumber the lookups in L1 and L2. This holds even
  for hits that will merge, because a merged hit still takes a miss-queue entry.
* The evaluator starts the oldest complete miss-queue entry first, and the ready-buffer head
  otherwise.
* A configuration leaves the hit queue only when L1, L2 and the miss queue are empty and all eight
  MSHRs are idle. It is applied at the edge of the cycle in which it leaves. Hits in the ready buffer
  may stay, because they already hold their data.
* The request address is base + id, taken when the request register is loaded. Because a base never
  changes while an MSHR is busy, a hit's requests use the base of its time.
* A bank sends one request per cycle while it holds a request credit (``REQ_FIFO_DEPTH`` = 2 at
  reset). It picks the pending segment MSHRs 0 to 3 before the attribute MSHRs 0 to 3, in fixed
  priority. Fills may come back in any order.

Memories
--------

Each macro is behind a wrapper. The SRAMs have a typical view only, so their timing arcs carry a 10%
derate instead of the 5% used for cells, and figures that rest on them are estimates.

==========================  ========================  =====  =========  ==========  ==============
use                         macro                     size   per bank   in finish   area each, um2
==========================  ========================  =====  =========  ==========  ==============
segment data (one control   ``fakeram_256x128``       256    4                      1,404
point each)
segment tags                ``fakeram7_256x34``       256    1                      375
attribute lines (words      ``fakeram7_64x256``       64     2                      1,556
0-7 and 8-15)
attribute tags              ``fakeram7_64x28``        64     1                      88
parking (four per half)     ``fakeregfile_64x64``     64                8           234
==========================  ========================  =====  =========  ==========  ==============

A bank holds 9,193 um2 of macros and the finish partition 1,873 um2, 40 macros in all. Tag words hold
``seg_id[31:10]`` with an even parity bit (23 of 34 bits) and ``strand_id[26:6]`` with parity (22 of 28
bits). The spare bits are written zero. Valid bits are flops (256 + 64 per bank), so an invalidate
takes one cycle.

The kit's SRAM models OR a written word into the old one, and its register file view gives no
function or polarity for its pins, so we simulate all five macros with our own models under the
kit's names. Their behaviour is what the RTL relies on:

* The SRAMs are read-first. In a write cycle the read data gives the word held before the write,
  and the read data holds while ``ce`` is low.
* In the register file ``wen`` and ``ren`` are active high and ``wmask`` is a write enable per
  bit, active high. The wrapper writes whole words. The read data changes only on a read, and a read
  of the word written on the same edge returns the old word.

Floorplan
---------

Both partitions were first sized at 0.17 um2 per cell. Trial synthesis and the first placement then
gave the real areas, and we derived the outline again from them. Utilization counts the cells and
macros against the core, which lies 1.026 um inside the east and west edges and 1.08 um inside the
north and south edges.

=========  ========================  ======  ==================  ==========================
level      cells and macros, placed  target  outline, um         utilization, placed
           (*measured*), um2                                     (*measured*)
=========  ========================  ======  ==================  ==========================
bank       18,818                    62%     201 x 158.4         60.6%
finish     17,516                    64%     81.216 x 353.97     62.9%
=========  ========================  ======  ==================  ==========================

After routing, with the clock trees, scan, hold and timing repairs and the port buffers, the bank
reaches 61.8% and the finish partition 64.45% (sign-off whole runs of release 1.2 on b25e2b9),
both within their bands. Release 1.3's ECO brings the bank to 61.98% (sign-off whole run of
``hau_bank-eco`` on c022869).

We sized the outline twice. The first placement gave the finish partition 15,750 um2, which set its
width to 73.536 um. The deeper result FIFOs and the reworked multiplier then brought it to about
17,500 um2, 74% of that outline, so we derived it again: at 64% it needs 27,400 um2 of core, which
over 351.8 um of core height is 78 um of core width, or 80 um with the margins. We made it
81.216 um wide, 423 steps of the 0.192 um grid. The figures above are from the second placement.

Across, the die is made of the west strip (24 um), two bank columns of 201 um with a 10.008 um channel
between them, another 10.008 um channel, the finish partition and the east strip (4 um). That gives
a width of 531.232 um, and keeping 1.5:1 gives a height of 354.155 um. Upwards, a 1.92 um margin, the
south bank row, a 9.984 um row channel and the north bank row leave the north strip. Its height
comes from the wires that cross its middle, 518 fill and about 100 request wires. At 70% use they
need 886 tracks, and M4 (48 nm pitch) and M6 (64 nm) give 20.8 + 15.6 = 36.4 horizontal tracks per
um, so the strip needs 24.3 um. The banks take 158.4 um each, and the north strip is 25.45 um high
(926 tracks, 67% used).

Partition origins lie on a 0.192 um grid, a whole number of M4 to M7 tracks, so the pins of abutting
partitions meet on the same track across each channel.

==============  ============  ============
instance        origin x, um  origin y, um
==============  ============  ============
``u_bank0``     24.0          170.304
``u_bank1``     235.008       170.304
``u_bank2``     24.0          1.92
``u_bank3``     235.008       1.92
``u_finish``    446.016       0.0
==============  ============  ============

* The west strip holds the intake FIFO, the distributor, the slot allocator, the reset logic and the
  intake, reset and scan pins.
* The north strip holds the fill port register and its fan-out, the request FIFOs and the request
  port. The 569 fill and request pins are spread over 60 um of the north edge, centred on the middle
  channel at x = 230 um. On M5 that is 1,250 tracks, so each pin has a free track beside it.
* The finish partition spans the full height, because both park lanes and both result buses enter
  it from the west. Its result port registers are at its east edge, and the east strip holds only
  the result port buffers, which need no clock.
* In a bank the macros form one row along the north edge, R0, with their pin edges (M4, west) facing
  a channel of logic, 16 um wide for the two attribute SRAMs stacked at the west end and 8 um for the
  tag column and each segment data SRAM. The evaluator fills the east side.
* In the finish partition the register files stand in two stacks of four, R0, with their pins
  facing a 14 um strip of logic at the west edge. Those of half A lie in the north half beside park
  lane A and those of half B in the south half.

Routing layers: the partitions route M1 to M6, and the top routes signals up to M7, which runs
vertically only, so no top-level wire turns over a partition. M8 and M9 carry power only.

Clocking
--------

There is one clock, ``clk``, in two modes: functional (680 ps) and scan shift (10 ns). Setup
uncertainty is 20 ps and hold uncertainty 8 ps. The clock enters at the south-west corner. The top's
tree is one trunk up the west strip to the row channel and along it to the crossing with the middle
channel, and from there branches of equal length to the partitions' ``clk`` pins. A bank's pin is at the middle of its west edge, 78 um up and about 83 um from the row channel,
at the same place in all four banks.

We budget the insertion delay from the corner pin at 650 ps, to match the neighbouring units. The
plan column below is the estimate from before any tree was built; the measured column comes from
the routed layouts of 236257f (with the partitions of 85d348e), at SS: the partition pins'
arrival from the top's own timing (late, derated), the rest from ``make checks`` (check-clock-tree,
both levels flat with extracted parasitics).

======================================  ======  =======================================
item                                    plan    measured, SS
======================================  ======  =======================================
top tree, corner pin to partition pin   300     305 to 325 (finish 305, banks 309-325)
partition tree, pin to flop             300     about 262 (the rest of the insertion)
margin                                  50      63
total                                   650     587.2 (403.8 at FF)
======================================  ======  =======================================

The skew across both levels is limited to 120 ps. With the 5% late and early derates, the part of
the tree that two flops do not share adds about 10% of its delay as skew. 50 ps therefore covers
500 ps of unshared tree, which is the partition's 300 ps and up to 200 ps of top branch after the
channel crossing. A branch point near the root would leave about 550 ps unshared, which is why the
trunk runs to the crossing first.

====================================  ======
item                                  ps
====================================  ======
top, mismatch between partition pins  20
inside a partition                    50
variation on unshared branches        50
total                                 120
====================================  ======

Measured on the same layouts, the skew across both levels is 72.9 ps at SS and 56.5 ps at FF. The
four bank pins arrive 16 ps apart at SS (309 to 325 ps), a little under the top's 20 ps share,
and the mid arrivals of the top's own registers lie within the partitions' (520.4 to 531.0 ps
against 496.8 to 550.5 ps at SS).

Every partition port carries a budget from the bus plan, section Port budgets, and the top checks
the sum in flat timing across both levels.

Reset
-----

``rst_n`` is active low and asynchronous at the top pin. A two-flop synchronizer asserts reset
asynchronously and releases it synchronously. After the release a counter holds reset for
``RESET_STRETCH`` = 8 more cycles, and a pipeline of ``RESET_DEPTH`` = 4 register stages carries it
to every register of every level. The top drives the partitions' ``rst_n`` from its stage 2 and each
partition adds stages 3 and 4, while the top's own registers use the top's stages 3 and 4. The stages
have no reset of their own, so assertion and release take the same number of edges and all
registers of the block enter and leave reset on the same edges. The stretch is longer than the
pipeline depth plus two cycles, so a one-cycle ``rst_n`` pulse still gives all levels common reset
cycles. All registers use synchronous reset, since the ASAP7 scan flops have no reset pin. Only the
two synchronizer flops are asynchronous.

The port enable register ``port_en`` is loaded with the AND of the synchronizer output, the stretch
counter's done flag and all four reset stages. The synchronizer output makes it fall at the first
edge after ``rst_n`` falls. The stretch and the stages keep it low after a pulse shorter than the
pipeline, which would otherwise leave stage 4 high for a few edges after the synchronizer has
released. The output registers of the intake, request and fill ports fold in the next value of
``port_en``, so ``intake*_ready``, ``req_valid`` and ``fill_credit`` come straight from registers. Its effect at the ports is given in the interface specification, section Reset. Credit
counters of internal links load their initial counts at reset.

Scan
----

The design is full scan with ASAP7 scan flops. Chains are stitched by location at each level, 16 per
bank, 16 in the finish partition and 4 in the top, 84 in all, none longer than 2,000 flops. After
placement a bank chain holds 822 flops, a finish chain 1,414 and a top chain 846 (*measured*, *First
placement of every level*). ``scan_out`` is tied low in the RTL and driven by the stitched chains.
Clock gates sit behind a wrapper on valid-qualified pipeline stages and take ``scan_en`` as their
test enable.

Power
-----

The partition grids use M1 rails and M5/M6 straps, with pins on M6. The top grid uses M7, M8 and M9
straps, joins the partitions' M6 straps and is fed at bump points on M9. The static IR drop limit of
3% per rail is split as 1.0% inside each partition and 2.0% at the top (7.0 mV and 14.0 mV at
0.7 V, the voltage that the drop checks divide by), because the two drops add.

For IR analysis a 256x128 or 64x256 macro counts 2 mW and any other macro 1 mW, which gives 14 mW of
macros per bank and 8 mW in the finish partition. The top's IR run loads each partition instance with
that partition's workload power, taken from that partition's run: 89.2 mW for a bank and 132.6 mW
for the finish partition, from their whole sign-off runs on a4b6666. The finish partition's rows
beside its register file columns begin at the columns' halo, so a pair of core M5 straps runs on
the first site east of each column: without it a clock buffer at such a row end lay 2.9 um from
the nearest strap and dropped 1.07%.

Verification
------------

The reference model computes all result bits from the intake records. The self-checking top-level
testbench takes its cases from it, and its runs are listed in the interface specification, section
Test plan. The latency bench probes inside the design for the three fixed latencies and for the
latency of every one of the 21 cross-partition buses of the bus plan. The sign-off
command judges each level, and the project's scripts cover flat timing across levels, skew and
insertion from the corner pin, scan shift, a four-state simulation after reset and the figures that
the command does not measure.

Every bench run and the latency bench pass on the RTL. The whole sign-off runs of each level add
the benches on the synthesized and routed netlists, the clock trees, routing, extraction, IR drop,
DRC and LVS, and ``make checks`` runs the project's own flat timing, insertion and skew, cell mix,
scan shift, four-state and latency scripts on the routed layouts. The runs, their figures and the
misses that remain open are recorded in the run records and in the README.

The miss protocol was model checked in Murphi before the bank's miss logic was written. ``make model``
runs two models and also turns each checked rule off in turn, requiring a counterexample.

===================  ===============================================  ==========  ==========
model                checks                                           states      time
===================  ===============================================  ==========  ==========
line protocol        request and fill messages between one bank's     9,995       under 1 s
                     MSHRs and the L1: ids, out-of-order fills,
                     credits, reset with the L1 in the unit's domain
bank pipeline        L0, L1, L2, MSHRs, miss queue, ready buffer,     292,685     115 s
                     bypass, reservation, configuration order and
                     fill priority, one rule firing per cycle
===================  ===============================================  ==========  ==========

Both check that an MSHR never serves two lines. The line model also checks that each message names the
line of its MSHR and that request and fill credits are conserved. The pipeline model checks that each
hit completes with its own line, taken with the setting of its time, and that from every state all
hits can still complete. The six rules that the models turn off (port gating, the L1 in the unit's
reset domain, the lookup reservation, the configuration wait, the valid clear on a base write and the
L2 bypass) each give a counterexample, and each counterexample is a testbench case listed in the design
review.

The models are small, and they leave out the following:

* The pipeline model has one bank, one cache index per kind with two lines, 2 MSHRs per kind,
  2 miss-queue and 2 ready-buffer entries, 3 hits and one configuration (opcode 0, 1, or 2 with one
  invalidate bit), and no reset. Data is the identity of a line (base, id and memory version), not
  its bits. Parity, the attribute word select and the evaluator are not modelled. The distributor, the
  finish FIFO credits and the request path are free inputs, and the L1 may answer a request from the
  next cycle on.
* Fills reach the pipeline model only for busy MSHRs, so the lookup hold for a fill to an idle MSHR
  is not modelled. It only takes lookup cycles away.
* The line model has one bank, one cache kind, 2 MSHRs and 3 lines, and no merging. It takes reset as
  phases without cycle counts, so the stretch and the common reset edges of all levels are left to the
  testbench's reset run. Fills for another bank and the arbiter between banks are not modelled.
* Progress is checked as "from every state a completion is reachable", not under fairness.

Release 1.3 patches the pipeline model for the one-line invalidate (``make eco-model``). Each kind
gets a second index, which holds a resident line that no hit reads, and the model gets a bank select
(``base[1:0]``) with its bank as 0 and every other bank as 1. Opcode 3 is drawn as a segment clear for
this bank and for another, an attribute clear, and both. The model checks that the resident line
stays valid and that a segment clear for another bank leaves this bank's line. With clear-all in place
of the one-line rule the resident-line invariant fails two steps in, which the ``invalidate`` run of
the patched testbench covers with a resident line at another index (C7 in the design review). The
patched model takes 356,605 states and about 3 minutes. To stay under five minutes it leaves out
opcodes 0 to 2, whose rules are unchanged and which the release model checks, and opcode 3 with
neither bit set. It also leaves out an invalidate of the resident line's own index and the decode of
the index and bank bits from the record, which the testbench and the mutants cover.
