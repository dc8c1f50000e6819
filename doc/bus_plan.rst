Dinajpur-HAU bus plan
=====================

The partitions abut across channels of about 10 um, so a bus that crosses a bank does so as a
feedthrough with one register stage (a station) inside the bank. A bank drives the pins of a
feedthrough on the same track at both edges, and because the partition origins lie on the grid
given in the specification (section Floorplan), the pins of two abutting partitions face each other
on the same track. The top then joins them with a straight wire across the channel.

Layers
------

* West-east buses enter and leave a bank on M4 and M6 pins and run through the logic rows, since the
  macros along the north edge block M1 to M4. Across a channel the top joins them on the same layers.
* North-south buses use M5 pins on the north and south edges and M5 inside the bank.
* Over the partitions the top routes signals on M7 only, which runs vertically, so no top-level bus
  turns over a partition (specification, section Floorplan).

=================================================================  ===========  ==========
buses                                                              direction    layers
=================================================================  ===========  ==========
hit, park lane, bank result, slot release and their credits        west-east    M4 and M6
fill, line request and request credits                             north-south  M5
=================================================================  ===========  ==========

Buses
-----

Latencies are register stages counted from the first register of the bus, without contention.
The latency bench (``make latency``) measured every one of them on the RTL of commit 297e785. It
holds each to the count given here and the three that the specification limits also to their
limits. The layers and feedthroughs are those of the top-level wires in the routed top of commit
236257f, as ``make bus-layers`` reports them.

========================  ====  =====================================  ============  ================  =====================
bus                       bits  path and stations                      feedthrough   routed layers     latency (*measured*)
========================  ====  =====================================  ============  ================  =====================
hit, north row            103   row bus register (west strip),         ``u_bank0``   M4 and M6 across  intake FIFO entry to
                                queue of ``u_bank0``, its station,                   the channel, M2   far queue 3, limit 4
                                queue of ``u_bank1``                                 to M7 in the
                                                                                     west strip
hit, south row            103   the same through ``u_bank2``           ``u_bank2``   the same          3, limit 4
                                to ``u_bank3``
hit credits, per row      2     own credit pulse register of each      ``u_bank0``,  M4 and M6 across  1 from the west bank,
                                bank, station of the west bank,        ``u_bank2``   the channel, M2   2 from the east bank
                                distributor                                          to M7 in the
                                                                                     west strip
park lane A               248   park register (west strip), stations   ``u_bank0``,  M4 and M6 across  register file write
                                of ``u_bank0`` and ``u_bank1``,        ``u_bank1``   the channels, M2  4 after the park
                                finish input register, register file                 to M7 in the      register
                                                                                     west strip
park lane B               248   the same through ``u_bank2`` and       ``u_bank2``,  the same          4
                                ``u_bank3``                            ``u_bank3``
result of a west bank     264   own result register of ``u_bank0``     ``u_bank1``,  M4 and M6 across  result register to
                                (``u_bank2``), station of ``u_bank1``  ``u_bank3``   both channels     finish input 2,
                                (``u_bank3``), finish input register                                   limit 4
result of an east bank    264   own result register, finish input                    M4 and M6 across  1, limit 4
                                register                                             the channel
result credits, per row   2     finish credit pulse registers,         ``u_bank1``,  M4 and M6 across  1 to the east bank,
                                station of the east bank               ``u_bank3``   the channels      2 to the west bank
fill                      518   fill port register (north strip),      ``u_bank0``,  M5 across the     fill port register to
                                stations of ``u_bank0`` and            ``u_bank1``   row channel, M2   SRAM write 2 in a
                                ``u_bank1``, stations of ``u_bank2``                 to M7 in the      north bank, 3 in a
                                and ``u_bank3``                                      north strip       south bank, limit 5
line request, per column  49    own request register of ``u_bank2``    ``u_bank0``,  M5 across the     1 from a north bank,
                                (``u_bank3``), station of ``u_bank0``  ``u_bank1``   row channel, M2   2 from a south bank,
                                (``u_bank1``), request FIFO (north                   to M7 in the      to the request FIFO
                                strip)                                               north strip
request credits, per      2     request FIFO pop (north strip),        ``u_bank0``,  the same          1 to a north bank,
column                          station of the north bank              ``u_bank1``                     2 to a south bank
slot release              8     release register (finish), stations    ``u_bank1``,  M4 and M6 across  3 to the allocator
                                of ``u_bank1`` and ``u_bank0``,        ``u_bank0``   the channels, M3
                                slot allocator (west strip)                          to M6 in the
                                                                                     west strip
========================  ====  =====================================  ============  ================  =====================

In the routed top every bus enters and leaves exactly the partitions listed as its feedthroughs,
and no top-level wire of any bus runs over a partition. In the strips the buses use the signal
layers M2 to M7, because they spread there from their port registers to the pin rows.

The channel crossings are not all straight wires. The layout's repair steps placed repeaters in the
channels, and where they did, the wires also use M2 and M3 to reach the repeater pins. Some
north-south bits also cross the row channel on M3 or M7 beside M5. The table gives the repeaters
that the layout inserted on each bus (*measured*, ``make bus-layers`` on the routed top of commit
236257f).

=============================  ===========  =========
bus                            in channels  in strips
=============================  ===========  =========
hit, north row                 18           247
hit, south row                 19           156
hit credits, both rows         0            4
park lane A                    59           79
park lane B                    55           956
result of ``u_bank0``          125          0
result of ``u_bank2``          135          0
result of ``u_bank1``          0            0
result of ``u_bank3``          10           0
result credits, both rows      1            0
fill                           246          2,864
line request, west column      36           105
line request, east column      36           269
request credits, both columns  0            8
slot release                   15           3
=============================  ===========  =========

Besides these, synthesis takes every bit that a register of the top drives into a partition from
the register's inverted output through one inverter. The same run counts 102 such inverters on
each hit bus, 247 on each park lane, 518 on the fill bus and 2 on the request credits of each
column.

The fill port register fans out in the north strip straight to ``fill_n_in`` of both north banks.
Every bank registers ``fill_n_in`` twice on the same edge. One station register drives the SRAM
write data along the north edge, and a second copy drives only the ``fill_s_out`` pins on the south
edge, because one register could not reach both within the cycle at first placement. A bank writes
its SRAMs on the edge after its fill station, so the north banks write at E2 and the south banks at
E3, counted from the fill port register at E0.

Stations that a placement does not use are tied off at the top: the hit outputs of the east banks,
the result feedthrough of the west banks, the fill output of the south banks, the request
feedthrough of the south banks and the slot release of the south row. The park lane outputs of the
east banks feed the finish partition.

Pin counts
----------

A bank has 890 west-east pin rows, each row holding the two ends of one feedthrough bit or one
single pin: 248 park lane, 103 hit bus, 3 credit rows, 8 slot release and 528 for the result buses,
among which the reset, bank id and scan pins take the free west ends. Between the 1.5 um corner
margins its west and east edges are 153 um long, where alternating M4 (48 nm pitch) and M6 (64 nm
pitch) offer 3,187 and 2,390 tracks, so a row has a track every seven M4 or five M6 tracks. The 618
north-south pin columns (518 fill, 98 request, 2 request credit) use 4,125 M5 tracks over 198 um, one
pin every six tracks.

Port budgets
------------

Every partition port is budgeted from the bus plan. The clock period less the setup uncertainty is
680 - 20 = 660 ps.

=====================================================  ======
part of a partition-to-partition path                  ps
=====================================================  ======
driver side: clock to output and path to the pin       230
channel wire and clock skew between the partitions     200
receiver side: pin to the capturing register           230
total (680 ps less 20 ps uncertainty)                  660
=====================================================  ======

Both partitions' constraints use an input delay and an output delay of 430 ps (200 + 230) on each
port. A bus whose channel wire and skew would exceed 200 ps gets another station. With channels of
about 10 um and a pin mismatch of at most 20 ps none does (*plan estimate*), and flat timing across
both levels checks the sum. The finish partition's ``res_*`` pins are the exception: they meet the
top's result ports through the east strip's buffers alone, so they carry the top's 370 ps external
budget and 10 ps for the strip, 380 ps in all. ``res_ready`` gets 40 ps for the strip and the
clock's way to the partition, 410 ps in all: with 390 ps the top's slack check missed setup at the
partition's pin by 6.4 ps at SS, 19.5 ps of the path lying in the strip. The 250 ps left inside the
partition stay above the 230 ps of a receiver. The top ports carry the external budgets given in the integration
notes, section Port budgets, and in scan shift mode every partition port carries the same budget as
the top ports.

The split lets each partition close alone against its own port budgets. A hop between a partition
and the top's own registers is different, because the top owns the register, its logic and the
wire up to the partition pin. Where the top launches, its share is the driver side and the
channel together, 200 + 230 = 430 ps, and the receiving partition keeps its 230 ps. Where the top
captures, its share is the channel and the receiver side, 430 ps, and the driving partition keeps
its 230 ps. The total stays 660 ps.

The top times such a hop over the whole path, through the partition's timing view, and would
meet setup with the partition's side well under 230 ps while its own share ran over 430 ps. Its
layout therefore sees its share as a setup uncertainty (``flow_budgets`` in the top's settings).
The clock pins of the banks carry 145 ps, 125 ps more than the clock's 20 ps, because a hop that
the top launches meets its 430 ps when the whole path keeps 230 ps less the bank's receiver side,
at least 119.4 ps (park lane B on the layouts of a4b6666), so 110.6 ps of slack. The registers of
the request FIFOs carry 165 ps, because the line requests leave a bank 97.2 ps after its
register's clock, so the top's side keeps 132.8 ps of slack. Both keep 12 to 14 ps above these
figures. The banks' scan inputs keep the clock's own uncertainty. The committed constraints
do not carry these figures, so the views and the sign-off runs time the ports against the plain
budgets.

The bus budget check (``make check-bus-budget``) takes the worst setup path of every hop of a bus,
from one register stage to the next, in flat timing of both levels and splits it at the partition
pins. The driver side runs from the launch clock at the register to the last cell of the driving
partition, and the receiver side from the first cell of the receiving partition to the capturing
register, with its setup time. The channel takes the rest: the top's wires, repeaters and strip
buffers, and the clock skew (the late launch arrival less the early capture arrival and the common
path credit). Where the top's own registers drive or receive, the top's side is the register and
the gates of its own logic, and only its buffers and inverters count as channel. A hierarchical pin
has no timing point, so the short wires between a partition's port cells and its pins count as
channel too. The three parts and the slack add up to 660 ps. A hop between two partitions is
judged on each part, and a hop from or into the top's own registers on the top's share of 430 ps
and the partition's side of 230 ps. A hop over its budget fails even where its flat path meets
timing.

Bus budgets of the routed layouts
---------------------------------

We ran the bus budget check (``make checks``, check-bus-budget) in functional mode at SS and FF on
the routed layouts of commit a4b6666, whose bank is the layout of 85d348e. The table gives the
worst setup path of each hop at SS, where every part is tighter than at FF. Each part is given in
ps with its margin to the budget in parentheses, and parts over budget are in bold. The last two
columns are the hop's setup slack at SS and its worst hold slack at FF. The finish partition's
result port reaches the top's ports through the east strip's buffers alone, so it is not a hop of
any bus and is timed against its external budget in the top's own timing.

==============================  ===============  ====================  ===================  ==========  ==========
hop                             driver, 230      channel, 200          receiver, 230        setup       hold
                                                                                            slack SS    slack FF
==============================  ===============  ====================  ===================  ==========  ==========
hit, north row
west strip to ``u_bank0``       90.2 (139.8)     **249.5 (-49.5)**     196.5 (33.5)         123.8       58.6
``u_bank0`` to ``u_bank1``      117.8 (112.2)    123.3 (76.7)          177.0 (53.0)         241.9       73.9
hit, south row
west strip to ``u_bank2``       59.9 (170.1)     **247.5 (-47.5)**     146.8 (83.2)         205.7       72.9
``u_bank2`` to ``u_bank3``      117.8 (112.2)    123.1 (76.9)          177.0 (53.0)         242.1       70.6
hit credits, north row
``u_bank1`` to ``u_bank0``      140.9 (89.1)     64.3 (135.7)          111.9 (118.1)        343.0       73.6
``u_bank0`` to west strip       137.6 (92.4)     105.1 (94.9)          **253.4 (-23.4)**    163.9       70.1
hit credits, south row
``u_bank3`` to ``u_bank2``      141.9 (88.1)     63.7 (136.3)          111.8 (118.2)        342.7       76.2
``u_bank2`` to west strip       139.2 (90.8)     113.8 (86.2)          **260.4 (-30.4)**    146.5       83.8
park lane A
west strip to ``u_bank0``       84.5 (145.5)     170.3 (29.7)          180.6 (49.4)         224.6       66.3
``u_bank0`` to ``u_bank1``      129.5 (100.5)    65.1 (134.9)          183.0 (47.0)         282.4       73.7
``u_bank1`` to ``u_finish``     109.9 (120.1)    110.7 (89.3)          122.7 (107.3)        316.7       45.1
park lane B
west strip to ``u_bank2``       103.4 (126.6)    **350.1 (-150.1)**    119.4 (110.6)        87.2        93.3
``u_bank2`` to ``u_bank3``      129.5 (100.5)    65.0 (135.0)          183.0 (47.0)         282.6       70.7
``u_bank3`` to ``u_finish``     109.9 (120.1)    120.5 (79.5)          124.5 (105.5)        305.2       49.6
result of u_bank0
``u_bank0`` to ``u_bank1``      115.0 (115.0)    133.6 (66.4)          148.6 (81.4)         262.8       55.8
``u_bank1`` to ``u_finish``     102.4 (127.6)    126.2 (73.8)          126.3 (103.7)        305.1       45.0
result of u_bank2
``u_bank2`` to ``u_bank3``      114.9 (115.1)    133.4 (66.6)          148.6 (81.4)         263.1       53.1
``u_bank3`` to ``u_finish``     107.2 (122.8)    135.0 (65.0)          128.1 (101.9)        289.7       49.1
result of u_bank1
``u_bank1`` to ``u_finish``     139.4 (90.6)     43.1 (156.9)          125.3 (104.7)        352.2       33.7
result of u_bank3
``u_bank3`` to ``u_finish``     113.4 (116.6)    118.6 (81.4)          100.8 (129.2)        327.2       32.8
result credits, north row
``u_finish`` to ``u_bank1``     107.3 (122.7)    115.1 (84.9)          120.9 (109.1)        316.7       77.3
``u_bank1`` to ``u_bank0``      148.1 (81.9)     64.2 (135.8)          125.9 (104.1)        321.8       80.0
result credits, south row
``u_finish`` to ``u_bank3``     156.5 (73.5)     68.7 (131.3)          122.5 (107.5)        312.3       67.9
``u_bank3`` to ``u_bank2``      148.0 (82.0)     64.7 (135.3)          125.9 (104.1)        321.4       83.1
fill
north strip to ``u_bank0``      68.4 (161.6)     **363.0 (-163.0)**    137.0 (93.0)         91.6        70.6
north strip to ``u_bank1``      77.2 (152.8)     **344.0 (-144.0)**    142.2 (87.8)         96.6        86.1
``u_bank0`` to ``u_bank2``      105.1 (124.9)    116.6 (83.4)          191.8 (38.2)         246.6       57.0
``u_bank1`` to ``u_bank3``      105.0 (125.0)    113.2 (86.8)          191.7 (38.3)         250.0       55.4
line request, west column
``u_bank2`` to ``u_bank0``      108.7 (121.3)    143.0 (57.0)          106.4 (123.6)        301.9       62.9
``u_bank0`` to north strip      97.2 (132.8)     189.5 (10.5)          **267.4 (-37.4)**    105.8       40.6
line request, east column
``u_bank3`` to ``u_bank1``      108.8 (121.2)    141.3 (58.7)          106.3 (123.7)        303.5       67.1
``u_bank1`` to north strip      120.3 (109.7)    187.3 (12.7)          **251.7 (-21.7)**    100.8       74.7
request credits, west column
north strip to ``u_bank0``      60.4 (169.6)     **235.3 (-35.3)**     142.4 (87.6)         221.8       105.8
``u_bank0`` to ``u_bank2``      113.9 (116.1)    41.0 (159.0)          137.8 (92.2)         367.2       68.2
request credits, east column
north strip to ``u_bank1``      69.6 (160.4)     **243.9 (-43.9)**     132.2 (97.8)         214.2       149.4
``u_bank1`` to ``u_bank3``      113.9 (116.1)    38.6 (161.4)          137.8 (92.2)         369.7       66.5
slot release
``u_finish`` to ``u_bank1``     133.3 (96.7)     127.7 (72.3)          105.8 (124.2)        293.2       92.8
``u_bank1`` to ``u_bank0``      118.2 (111.8)    140.8 (59.2)          107.4 (122.6)        293.6       74.5
``u_bank0`` to west strip       119.7 (110.3)    100.1 (99.9)          24.5 (205.5)         415.6       21.5
==============================  ===============  ====================  ===================  ==========  ==========

* Every hop between two partitions is within all three budgets at both corners. At SS the least
  margins are 73.5 ps on a driver side (result credits from ``u_finish`` to ``u_bank3``), 57.0 ps
  on a channel (line request from ``u_bank2`` to ``u_bank0``) and 38.2 ps on a receiver side (fill
  into the south banks).
* Seven hops from the top's registers go over the channel budget at SS, by 35.3 to 163.0 ps. Their
  registers sit in the strips away from the partition pins, and the buffered wires from register to
  pin take up to 303 ps. Their flat paths still meet setup, with 87.2 ps at least.
* Four hops into the top's registers go over the receiver budget at SS, by 21.7 to 37.4 ps. The
  distributor's credit counters receive the hit credits of both rows, and the request FIFOs'
  write logic receives the line requests of both columns.
* At FF the channels of park lane B and of both fill hops from the north strip go over by 1.7 to
  11.1 ps. Every other part is within its budget.
* The skew within the channel is 21.8 to 60.1 ps at SS and 15.0 to 39.2 ps at FF.
* Every hop meets hold at FF. The least slack is 21.5 ps, on the slot release from ``u_bank0`` to
  the west strip.

The check therefore fails on these layouts, on the fourteen parts over budget, which the pending
list of the sign-off configuration names.
