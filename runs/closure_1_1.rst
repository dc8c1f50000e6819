Closure of release 1.1
======================

Release 1.0 failed two of the project's own checks: the finish partition's utilization (65.14%
against 64% within a point) and the bus budgets (14 parts, all on hops from or into the top's own
registers). This record takes each class with the reports that showed it, the cause, the fix and
the figures before and after. Figures after a fix come from ``make checks`` on layouts of
3fac466, which the release run rebuilt byte for byte (``runs/release.rst``), unless a scratch
run is named.

Bus budgets of the top's own hops
---------------------------------

The bus plan's 230/200/230 ps split lets each partition close alone. On a hop that the top
launches, the top owns the register, its logic and the wire to the partition pin, so its share is
driver and channel together, 430 ps, and the partition keeps its 230 ps. On a hop that it captures,
the top's share is channel and receiver. The bus plan now derives this (section Port budgets) and
check-bus-budget judges those hops on it at SS and FF. On the layouts of a4b6666 it failed four::

    FAIL SS setup park lane B: west strip to u_bank2, channel 350.1 ps (wire 294.9, skew 55.2) ...
    (under the new rule: driver and channel 453.5 ps, budget 430)

The worst paths showed the cause. The top timed each of these hops over the whole path, through the
partition's timing view, and met setup with 87 to 106 ps to spare, so its repairs never worked on
the top's own part. Park lane B ran from ``u_distributor.park_high_q[1][73]`` through five BUFx2
and INVx1 stages with slews of 80 to 100 ps, and the fill bits and the request FIFOs' write enables
were buffered the same way.

The fix gives the top's layout its share. A first version set it as a setup uncertainty at the
capturing clock pins: 145 ps at the banks' clock pins and 165 ps at the request FIFOs' registers.
That met the four hops in a first build (park lane B 343.8 ps, fill 307.5 ps, line requests 336.4
and 374.2 ps), but one uncertainty at a bank's clock pin holds every hop into that bank to the
tightest receiver, park lane B's. Once the finish partition changed, the top's repair on global
routes fought a 22.9 ps miss on the fill pins that the plain budgets do not have, took the top to
31% SLVT cells and 7.91% hold cells, and the hit credits into the distributor went 25.7 ps over
their share. Each group of partition pins is now timed against its own time in place of the
period, 440 ps plus the least time of the partition's side (``flow_budgets``, derived in the bus
plan). The committed constraints stay as they were, so the views and the sign-off runs time the
ports against the plain budgets.

==============================================  ==============  ==============
hop (SS), top's share against 430 ps            a4b6666         3fac466
==============================================  ==============  ==============
park lane B, west strip to ``u_bank2``           453.5           365.9
fill, north strip to ``u_bank0``                 431.4           365.2
line request, ``u_bank0`` to north strip         456.9           310.5
line request, ``u_bank1`` to north strip         439.0           363.7
parts over budget, SS and FF                     14 (old rule)   0
==============================================  ==============  ==============

The latencies are unchanged (``make latency``: all 21 buses as planned), since no station moved.

Utilization of the finish partition
-----------------------------------

We read the launch and capture registers of every hold chain in the routed partition of a4b6666
(4,223 chains, 343.2 um2 of delay cells by chain) and the branch of the clock tree where the two
clock paths part:

================================================  =========
hold chains by kind                               um2
================================================  =========
input ports to the FIFOs' and parking input       155.0
registers (1,442 chains)
pipeline stage to the next stage                  107.0
ungated registers to ungated registers            40.6
FIFO entries behind one gate                      25.2
other gated pairs                                 13.6
================================================  =========

Every pipeline stage gate hangs one to three levels below the root buffer, and neighbouring stages
part at the root (stage 19 under ``clkbuf_1_1``, stage 20 under ``clkbuf_1_0``), so the 5%
derates act on nearly all of their insertion. An input port's bit pays the derates over the whole
insertion too, because the reference pin of its budget shares no path credit with the register.

Attempts on the same placed database, each routed to the end and counted by check-cell-mix:

===========================================================  ===========  ===========
attempt                                                      hold cells   utilization
===========================================================  ===========  ===========
as in release 1.0                                            360.2 um2    65.14%
the tree builder allowed to copy clock gates                 360.2 um2    65.14%, no copy made
pipeline gates gathered at their sinks' centre               413.9 um2    65.3%
port registers fed one or two levels higher in the tree      416.8 um2    65.3%
repair spending spare slack on area, from placement          449.6 um2    65.5%
delay cells as the port buffers of the bus inputs            610.0 um2    65.8%
power and area recovery after the routed hold repair         no change    65.14%
scan chains ordered leaf by leaf of the built tree           334.8 um2    65.06%
and one tie of each kind for a register file's pins          334.8 um2    65.0%
the same, each chain's last flop kept last (3fac466)         339.4 um2    65.035%
===========================================================  ===========  ===========

The builder places a gate with its own sinks whatever the placement gave it, and balances each
gated branch by its own depth, so gathered gates went back and the tree came out the same. Feeding
the port registers earlier moved their hold misses to the FIFO entries they write. The other three
changed the placement enough that the repairs then added more hold cells than they saved.

Two changes are kept. The scan chains keep their flops and ends but are stitched leaf by leaf after
the tree is built (``flow/scan_reorder.tcl``). In the first version, which also moved each chain's
last flop, 3,987 links changed and the delay cells before scan inputs fell from 974 (62.0 um2) to
486 (31.5 um2). The placement repair had given each of the 64 tied write-mask pins of every
register file a tie cell of its own. After the last repair one tie of each kind now drives a file's
tied pins (``flow/tie_merge.tcl``, 534 of 544 tie cells, 23.3 um2).

That first version reached 65.0% but broke the function (next section). With each chain's last
flop kept last, the tree and the repairs came out differently, and the partition ends at 65.035%,
about 10 um2 over the band's edge (hold cells 339.4 um2, cell area 16,067.5 um2). The item stays
open with that figure. The cause stands: the pipeline's gated branches still part at the root, and
none of the attempts above moved that without costing more elsewhere. The outline is unchanged.

Cell area by module
-------------------

The plan estimates the finish partition at 70,000 cells and sizes it at 0.17 um2 per cell, that
is 11,900 um2 of standard cells, with no figure per module. ``make module-area`` (a report, not a
check) gives cells and area by RTL module on the synthesized netlist and on the routed layout of
3fac466. Areas are LEF footprints without the eight register files (1,872.6 um2).
Registers, clock gates and macros keep their RTL names, and the 57,077 unnamed logic cells take the
module of the named cells they feed, or of those that drive them where those lie in another module,
so the round-robin pick counts with the FIFOs.

============================================  =========  ======  ========  ======  ========
module                                        registers  cells,  um2,      cells,  um2,
                                                         synth.  synth.    routed  routed
============================================  =========  ======  ========  ======  ========
bank FIFOs (``bank_fifo[*].u_fifo``)          11,680     19,052  4,313.9   18,917  5,141.3
products, sums, offsets, normal scaling       3,228      30,764  3,814.1   30,168  3,987.0
reciprocal (``u_pipe.u_reciprocal``)          2,403      15,483  2,082.0   15,234  2,233.1
carried fields (``u_pipe`` delay chains)      6,458      13,160  2,177.0   13,159  2,647.4
stage registers and clock gates (``u_pipe``)  526        618     165.6     614     203.8
result buffer and port (``u_result``)         697        2,206   359.8     2,033   360.8
parking store logic (``u_park``)              495        1,235   195.1     1,229   232.0
reset, pick priority, scan-out ties           6          133     14.0      115     13.6
clock tree, added in layout                                                1,192   281.7
hold cells, added in layout                                                4,343   332.4
repair buffers, rebuilt logic and ties                                     6,614   634.5
total                                         25,493     82,651  13,121.5  93,618  16,067.5
plan estimate                                            70,000  11,900.0  70,000  11,900.0
============================================  =========  ======  ========  ======  ========

* Synthesis gave 18% more cells than planned and 10% more area, at 0.159 um2 per cell. Routed,
  the partition is 34% over the plan in cells and 35% in area.
* The bank FIFOs are a third of the area. Each holds ten entries of the 263-bit bank result
  behind an input register. Ten entries come from the credit loop, which needs nine credits when
  the pick delays a pop, and one spare.
* The carried fields cost more than the reciprocal. The slot, tangent and attribute word (135
  bits) ride 22 stages, and the hit point, curve point, offset, origin and tag ride part of the
  way. Each carried bit is a flop and an inverter, because the kit's flop has only an inverted
  output.
* Every register becomes a scan flop in layout, which adds 1,858.4 um2 over 25,493 registers, so
  the FIFOs and carried fields grow by a fifth after synthesis and the arithmetic by 4 to 8%.
* Layout adds 1,248.6 um2 of clock buffers, hold cells, repair buffers and rebuilt logic. The
  repair buffers (4,030 cells, 422.9 um2, a third of them inverters) are the largest share, and we
  did not take them on in this release.

Hold cells of the top
---------------------

With the flow budgets the top's hold cells rose from 6.64% to 7.57% of its cell area (limit under
7%). Nearly all lie on input port paths (fill data 107 um2, intake data 78 um2, fill_valid
31 um2, result outputs 28 um2). The repair padded every enable behind ``fill_valid`` on its own,
about 440 cells, where one delay cell on the stem serves all of them. A wide input port now gets one
delay cell after its port buffer before the hold repair (``hold_stem_ports``: ``fill_valid``, both
intake valids and ``req_ready``). With it the top came to 6.96% in the build of d71168c, and with
the flow budgets per pin group (3fac466) to 6.45% (2,443 cells, 215.4 um2), SLVT 12.6% of cells.

The routed repair also leaves an end alone whose setup and hold window is narrower than both
margins. In the first top built with the flow budgets, ``intake1_valid`` into the intake's
occupancy count kept -4.3 ps of hold (-7.6 ps in flat timing) with 11 ps of setup, the setup
running through the other lane's valid. The routed ECO now puts a delay cell at the pin of the hold
path with the most setup slack. In a scratch ECO of that top's routed database it put an HB2xp67
at ``_34117_/CI`` and the end met hold. The later tops left no such end (the step padded none).

Equivalence failure of the first release run
--------------------------------------------

The first release run (clean checkout of d71168c) stopped at the equivalence check of the finish
partition::

    Found difference for PO: res_data[112] (index 0)
    diagnosis: suspect: u_park.store[0].file[0].u_file.u_macro.raddr_in[3] ... rebuffer9591

Tracing the read address back from the register file showed one load missing from ``net9575``
against release 1.0. The scan reorder had moved the input of the first cell after a chain's old last
flop (``u_pipe.picked_q[4]``) to the new last flop, and that cell also drove the read address. The
last link now moves at the cell nearest the flop whose output, and that of every cell after it,
reaches ``scan_out`` alone (ae86d66). The own checks of d71168c had passed, since none of them
compares function: flat timing, cell mix and scan shift all read the broken netlist as valid.

The second release run (ae86d66) stopped at the tree stage, because one chain's old tail passed an
odd count of inverters that also drive logic, and moving it would have turned the chain's polarity
at ``scan_out``. An inverter made up for it (d88afb6), but with the new tails the top
missed its hold cell share, flat setup and one bus part. In 3fac466 each chain's last flop stays
last, so no tail moves at all, and the release run is of that commit.
