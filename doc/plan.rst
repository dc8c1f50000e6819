Dinajpur-HAU specification
==========================

Dinajpur-HAU computes curve and hair hit attributes for one ray-tracing core. It takes up to two
curve hits per cycle from traversal, evaluates each hit's cubic segment by de Casteljau in one of
four bank partitions, rebuilds the hit point and normal in the finish partition, and returns one
336-bit record per hit, out of order and identified by its tag. The block is built in ASAP7 with one
clock of 680 ps (1.47 GHz) at SS, 0.63 V, 100 C.

The ports, the record layouts and the outcome wherever requests meet are given in the interface
specification. Figures marked *plan estimate* are not measured yet and will be replaced by the
measured ones.

Units
-----

The design has three levels. The four banks are one hardened layout, placed R0 four times.

================  ===========================  ===============================  ======================
level             instances                    contents                         cells (plan estimate)
================  ===========================  ===============================  ======================
``hau_top``       one                          intake, distributor, slots,      30,000 of its own
                                               reset, fill and request ports
``hau_bank``      ``u_bank0`` (north-west),    hit queue, caches, MSHRs,        58,000 each
                  ``u_bank1`` (north-east),    evaluator, feedthrough stations
                  ``u_bank2`` (south-west),
                  ``u_bank3`` (south-east)
``hau_finish``    ``u_finish``                 result FIFOs, parking store,     70,000
                                               hit point, normal, result port
================  ===========================  ===============================  ======================

A hit goes to bank b = ``seg_id[1:0]``. Row b[1] selects the north (0) or south (1) bank row and
column b[0] the west (0) or east (1) bank of the row.

Pipeline
--------

We count edges from E0, the edge at which the intake port accepts a hit.

* The intake FIFO (four entries, fed by both lanes, lane 0 first) sits in the west strip. Records
  leave it in intake order, at most one per row bus per cycle.
* The distributor sends a hit to its row bus when it holds a hit-queue credit of the bank and a free
  parking slot of the row's half. The hit bus record and the park lane record leave on the same edge
  (E1). A configuration needs a credit from all four banks and goes on both row buses at once.
* The west bank of a row writes its hit queue from the row bus at E2 and forwards the record through
  its station, so the east bank writes its queue at E3.
* The bank looks up one hit per cycle in three stages. In L0 the queue head drives the SRAM
  addresses. In L1 the tag compare, the parity and valid checks and the attribute word select complete
  in the SRAM read cycle and are registered. In L2 a hit goes to the ready buffer and a miss to the
  miss queue.
* The evaluator runs ``LERP_LANES`` binary32 lerp lanes on a modulo schedule of period
  P = 24 / ``LERP_LANES`` cycles (P = 6 at four lanes). It starts a hit only while it holds a finish
  FIFO credit.
* The bank's result register feeds the bank result bus. A west bank's result passes the east bank's
  station, so it reaches the finish input register two edges after the result register.
* The finish partition picks one FIFO head per cycle in round robin, reads the parked ray, forms
  P = O + tD, V = P - C and N = V / w, and holds the result port registers at its east edge. When a
  result leaves, its slot is released towards the distributor.

Throughput follows from the evaluator period. Spread hits keep all four banks busy, so the block
finishes 4 / P = 2/3 hit per cycle at four lanes. Gathered hits all go to one bank and give 1/P = 1/6.

Fixed latencies without contention, against the specification's limits:

=========================================  ========  =====
path                                       planned   limit
=========================================  ========  =====
intake port to the far bank's hit queue    3         4
fill port to the far segment SRAM write    3         5
west bank result register to finish input  2         4
=========================================  ========  =====

Miss handling
-------------

Each bank has 4 segment MSHRs, 4 attribute MSHRs, a miss queue of 4 entries and a ready buffer. A miss
to a line that a busy MSHR of the same kind already holds merges into it. The rules below were fixed
while the miss protocol was model checked (see Verification). Cycle names follow a hit: L0 is its
lookup cycle, L1 and L2 the two after.

* A fill-write cycle is a cycle in which the bank's fill station register holds a fill for this bank
  whose MSHR is busy. No lookup starts in a fill-write cycle. At its edge the bank writes the tag and
  data SRAMs at the line's index, sets the valid flop, frees the MSHR and completes the miss-queue
  entries that wait on it, all from the fill data. A fill for an idle MSHR or for another bank changes
  nothing.
* A hit in L1 whose compare missed, during a fill-write cycle for its line, takes the fill data
  (bypass in L1). A hit in L2 that still lacks a line, during a fill-write cycle for that line, takes
  the fill data and neither merges nor allocates (bypass in L2). Without the L2 bypass the hit merges
  into the MSHR that is freed at the same edge and waits forever.
* Merging and bypass compare the full line id (``seg_id`` or ``strand_id``), never the index. L2
  decides between merge and allocation on the MSHRs as they are in that cycle, and allocates the lowest
  idle one. An MSHR freed at an edge is not allocated at the same edge.
* A lookup starts only while the free miss-queue entries, the idle segment MSHRs, the idle attribute
  MSHRs and the free ready-buffer entries each outnumber the lookups in L1 and L2. This holds even
  for hits that will merge, because a merged hit still takes a miss-queue entry.
* The evaluator starts the oldest complete miss-queue entry first, and a ready-buffer entry otherwise.
* A configuration leaves the hit queue only when L1, L2 and the miss queue are empty and all eight
  MSHRs are idle. It is applied at the edge of the cycle in which it leaves. Hits in the ready buffer
  may stay, because they already hold their data.
* The request address is base + id, taken when the request register is loaded. Because a base never
  changes while an MSHR is busy, a hit's requests use the base of its time.
* A bank sends one request per cycle while it holds a request credit (two at reset). Fills may come
  back in any order.

Memories
--------

Each macro is behind a wrapper. The SRAMs have a typical view only, so their timing arcs carry a 10%
derate instead of the 5% used for cells, and figures that rest on them are plan estimates.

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

Floorplan
---------

Both partitions are sized at 0.17 um2 per cell until trial synthesis gives the real figure
(*plan estimate*).

=========  ====================  =============  ==================  ===========  =================
level      cells x 0.17 um2      macros, um2    at utilization      needed, um2  outline, um
=========  ====================  =============  ==================  ===========  =================
bank       9,860                 9,193          62%                 30,731       201 x 153
finish     11,900                1,873          64%                 21,520       64 x 343 (63%)
=========  ====================  =============  ==================  ===========  =================

The die is 514 x 343 um (1.50:1). Across, it is made of the west strip (24 um), two bank columns of
201 um with a 10 um channel between them, a 10 um channel, the finish partition (64 um) and the east
strip (4 um). Upwards, the two bank rows of 153 um sit at y 1.92 and 165.12 with a 10 um row channel,
and the north strip takes y 318 to 343.

* The west strip holds the intake FIFO, the distributor, the slot allocator, the reset logic and the
  intake, reset and scan pins. The clock pin is on the south edge at x = 6 um.
* The north strip holds the fill port register and its fan-out, the request FIFOs and the request
  port. Its height comes from the wires that cross its middle: 518 fill and about 100 request wires.
  At 70% use they need 886 tracks. M4 (48 nm pitch) and M6 (64 nm) give 20.8 + 15.6 = 36.4 horizontal
  tracks per um, so the strip needs 24.3 um and is 25 um high (910 tracks, 68% used). The 9 um of the
  first plan gave 327 tracks.
* The 569 fill and request pins are spread over 60 um of the north edge, centred on the middle
  channel at x = 230 um. On M5 that is 1,250 tracks, so each pin has a free track beside it.
* The finish partition spans the full height, because both park lanes and both result buses enter
  it from the west. Its result port registers are at its east edge, and the east strip holds only
  the result port buffers, which need no clock.
* In a bank the macros form one row along the north edge, R0, with their pin edges (M4, west) facing
  logic. The evaluator fills the east side. In the finish partition the register files of half A
  lie in the north half beside park lane A and those of half B in the south half.
* Partition origins lie on a 0.192 um grid, a whole number of M4 to M7 tracks, so the pins of abutting
  partitions meet on the same track across each channel.

Routing layers: the partitions route M1 to M6, and the top routes signals up to M7, which runs
vertically only, so no top-level wire turns over a partition. M8 and M9 carry power only.

Clocking
--------

There is one clock, ``clk``, in two modes: functional (680 ps) and scan shift (10 ns). Setup
uncertainty is 20 ps and hold uncertainty 8 ps. The clock enters at the south-west corner. The top's
tree is one trunk up the west strip to the row channel and along it to the crossing with the middle
channel, and from there branches of equal length to the partitions' ``clk`` pins. A bank's pin is at
the middle of its west edge, about 80 um from the row channel, and at the same place in all four banks.

We budget the insertion delay from the corner pin at 650 ps, to match the neighbouring units.

======================================  ======
item                                    ps
======================================  ======
top tree, corner pin to partition pin   300
partition tree, pin to flop             300
margin                                  50
total                                   650
======================================  ======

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

Partition ports
---------------

Every partition port is budgeted from the bus plan. The cycle less setup uncertainty is
680 - 20 = 660 ps. It is split into 230 ps on the driving side (clock to output and the path to the
pin), 200 ps for the channel wire and the skew between the two partitions, and 230 ps on the receiving
side. Both partitions therefore constrain all inputs and outputs with 430 ps outside. A bus whose
channel wire or skew exceeds 200 ps needs a station, and none does in this floorplan (*plan
estimate*). The top checks the sum in flat timing across both levels.

Reset
-----

``rst_n`` is active low and asynchronous at the top pin. A two-flop synchronizer asserts reset
asynchronously and releases it synchronously. After the release a counter holds reset for
``RESET_STRETCH`` = 8 more cycles, and a pipeline of ``RESET_DEPTH`` = 4 register stages carries it
to every register of every level. The top drives the partitions' ``rst_n`` from its stage 2 and each
partition adds stages 3 and 4, while the top's own registers use the top's stages 3 and 4. So all
registers of the block enter and leave reset on the same edges. The stretch is longer than the
pipeline depth plus two cycles, so a one-cycle ``rst_n`` pulse still gives all levels common reset
cycles. All registers use synchronous reset, since the ASAP7 scan flops have no reset pin. Only the
two synchronizer flops are asynchronous.

The port enable register ``port_en_q`` is low from the first edge after ``rst_n`` falls until one
cycle after the logic has left reset. It gates the intake ready outputs, ``req_valid`` and
``fill_credit``, makes the top ignore ``fill_valid``, and, registered once more in the finish
partition, gates ``res_valid``. Credit counters of internal links load their initial counts at reset.

Scan
----

The design is full scan with ASAP7 scan flops. Chains are stitched by location at each level, 16 per
bank, 16 in the finish partition and 4 in the top, 84 in all, none longer than 2,000 flops. ``scan_out``
is tied low in the RTL and driven by the stitched chains. Clock gates sit behind a wrapper on
valid-qualified pipeline stages and take ``scan_en`` as their test enable.

Power
-----

The partition grids use M1 rails and M5/M6 straps, with pins on M6. The top grid uses M7, M8 and M9
straps, joins the partitions' M6 straps and is fed at bump points on M9. The static IR drop limit of
3% per rail is split as 1.0% inside each partition and 2.0% at the top (6.3 mV and 12.6 mV at
0.63 V), because the two drops add.

For IR analysis a 256x128 or 64x256 macro counts 2 mW and any other macro 1 mW, which gives 14 mW of
macros per bank and 8 mW in the finish partition. The top's IR run loads each partition instance with
that partition's workload power, taken from that partition's run. We list those powers here once they are
measured.

Verification
------------

The reference model computes all result bits from the intake records. The self-checking top-level
testbench takes its cases from it, and its runs are listed in the interface specification, section
Test plan. The sign-off command judges each level, and the project's scripts cover flat timing
across levels, skew and insertion from the corner pin, scan shift, a four-state simulation after reset
and the fixed latencies.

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
* The line model has one bank, one cache kind, 2 MSHRs and 3 lines, and no merging. It takes reset as
  phases without cycle counts, so the stretch and the common reset edges of all levels are left to the
  testbench's reset run. Fills for another bank and the arbiter between banks are not modelled.
* Progress is checked as "from every state a completion is reachable", not under fairness.
