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
layout therefore times the paths through each partition pin of these hops against the period
less the slack that the partition's side at that pin leaves, and 10 ps more (``flow_budgets``).
All paths through a pin share the top's part, so a pin into a bank is timed against 440 ps plus
the bank's receiver side of the port's worst path, and a pin out of a bank against 440 ps plus the
bank's driver side. ``scripts/partition_sides.tcl`` takes these sides from the bank's routed
database and its own constraints at SS, and ``make flow-budgets`` writes the figures into the
top's settings (``flow/hau_top/flow_budgets.tcl``, one figure a pin, 1,950 pins of 15 port
groups, 496 to 628 ps). They follow the bank's layout alone, so they stay put while the top is
built again; ``make check-flow-budget`` compares them with the bank's sides at hand and fails on
any figure more than 10 ps off. Release 1.2 gave each group of pins one figure, from the side of
the hop's worst path in the flat timing of both levels, which moved to another bit at each build
of the top; taken pin by pin in flat timing, the sides still moved by up to 21 ps with the top's
load and slew at the bank's boundary cells. The committed constraints do not carry these times,
so the views and the sign-off runs time the ports against the plain budgets.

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
the routed layouts of commit 3fac466, whose bank is the layout of 85d348e. The table gives the
worst setup path of each hop at SS, where every part is tighter than at FF. Each judged part is
given in ps with its margin to the budget in parentheses. On a hop from or into the top's own
registers the top's share is judged, and its driver or receiver side and channel are given without
a margin. The last two columns are the hop's setup slack at SS and its worst hold slack at FF. The
finish partition's result port reaches the top's ports through the east strip's buffers alone, so
it is not a hop of any bus and is timed against its external budget in the top's own timing.

==============================  ===============  ===============  ===============  =================  ==========  ==========
hop                             driver, 230      channel, 200     receiver, 230    top's share, 430   setup       hold
                                                                                                      slack SS    slack FF
==============================  ===============  ===============  ===============  =================  ==========  ==========
hit, north row
west strip to ``u_bank0``       84.1             232.4            198.3 (31.7)     316.5 (113.5)      145.1       55.7
``u_bank0`` to ``u_bank1``      117.8 (112.2)    130.7 (69.3)     177.0 (53.0)                        234.5       77.9
hit, south row
west strip to ``u_bank2``       60.5             253.3            145.8 (84.2)     313.8 (116.2)      200.4       73.1
``u_bank2`` to ``u_bank3``      117.8 (112.2)    122.3 (77.7)     177.1 (52.9)                        242.8       67.1
hit credits, north row
``u_bank1`` to ``u_bank0``      140.9 (89.1)     58.5 (141.5)     111.9 (118.1)                       348.7       68.5
``u_bank0`` to west strip       135.1 (94.9)     114.2            253.1            367.3 (62.7)       157.6       77.7
hit credits, south row
``u_bank3`` to ``u_bank2``      141.9 (88.1)     64.8 (135.2)     111.8 (118.2)                       341.6       79.4
``u_bank2`` to west strip       134.4 (95.6)     89.1             268.2            357.3 (72.7)       168.3       79.9
park lane A
west strip to ``u_bank0``       78.6             158.5            180.3 (49.7)     237.1 (192.9)      242.5       62.7
``u_bank0`` to ``u_bank1``      114.8 (115.2)    151.3 (48.7)     130.2 (99.8)                        263.8       77.7
``u_bank1`` to ``u_finish``     109.9 (120.1)    116.8 (83.2)     123.1 (106.9)                       310.2       51.3
park lane B
west strip to ``u_bank2``       93.8             272.1            147.4 (82.6)     365.9 (64.1)       146.7       95.8
``u_bank2`` to ``u_bank3``      113.6 (116.4)    144.1 (55.9)     130.8 (99.2)                        271.5       67.2
``u_bank3`` to ``u_finish``     109.9 (120.1)    123.4 (76.6)     122.6 (107.4)                       304.1       48.3
result of u_bank0
``u_bank0`` to ``u_bank1``      110.3 (119.7)    130.7 (69.3)     151.5 (78.5)                        267.5       59.9
``u_bank1`` to ``u_finish``     102.4 (127.6)    132.6 (67.4)     126.2 (103.8)                       298.9       46.9
result of u_bank2
``u_bank2`` to ``u_bank3``      110.4 (119.6)    122.2 (77.8)     151.5 (78.5)                        275.9       49.6
``u_bank3`` to ``u_finish``     108.5 (121.5)    128.4 (71.6)     135.6 (94.4)                        287.6       48.7
result of u_bank1
``u_bank1`` to ``u_finish``     139.5 (90.5)     49.8 (150.2)     124.5 (105.5)                       346.3       35.2
result of u_bank3
``u_bank3`` to ``u_finish``     110.9 (119.1)    138.6 (61.4)     90.2 (139.8)                        320.3       35.9
result credits, north row
``u_finish`` to ``u_bank1``     103.2 (126.8)    115.2 (84.8)     121.4 (108.6)                       320.1       74.0
``u_bank1`` to ``u_bank0``      148.1 (81.9)     58.4 (141.6)     125.9 (104.1)                       327.5       74.9
result credits, south row
``u_finish`` to ``u_bank3``     152.6 (77.4)     68.3 (131.7)     122.2 (107.8)                       316.8       72.0
``u_bank3`` to ``u_bank2``      148.0 (82.0)     65.8 (134.2)     125.9 (104.1)                       320.3       86.3
fill
north strip to ``u_bank0``      75.1             290.1            164.1 (65.9)     365.2 (64.8)       130.7       77.5
north strip to ``u_bank1``      68.1             278.8            176.8 (53.2)     346.9 (83.1)       136.3       94.3
``u_bank0`` to ``u_bank2``      106.5 (123.5)    124.0 (76.0)     190.4 (39.6)                        239.2       67.2
``u_bank1`` to ``u_bank3``      105.0 (125.0)    114.7 (85.3)     191.7 (38.3)                        248.6       56.8
line request, west column
``u_bank2`` to ``u_bank0``      108.7 (121.3)    129.8 (70.2)     106.4 (123.6)                       315.1       56.4
``u_bank0`` to north strip      97.7 (132.3)     156.4            154.2            310.5 (119.5)      251.8       41.9
line request, east column
``u_bank3`` to ``u_bank1``      108.7 (121.3)    137.0 (63.0)     106.4 (123.6)                       307.9       67.8
``u_bank1`` to north strip      93.6 (136.4)     102.8            260.9            363.7 (66.3)       202.7       69.1
request credits, west column
north strip to ``u_bank0``      68.5             174.9            130.9 (99.1)     243.4 (186.6)      285.7       87.8
``u_bank0`` to ``u_bank2``      114.0 (116.0)    48.9 (151.1)     137.8 (92.2)                        359.3       78.4
request credits, east column
north strip to ``u_bank1``      79.8             290.7            81.1 (148.9)     370.5 (59.5)       208.5       145.9
``u_bank1`` to ``u_bank3``      113.9 (116.1)    40.0 (160.0)     137.8 (92.2)                        368.3       67.9
slot release
``u_finish`` to ``u_bank1``     130.2 (99.8)     126.7 (73.3)     105.9 (124.1)                       297.2       90.3
``u_bank1`` to ``u_bank0``      117.5 (112.5)    135.8 (64.2)     107.7 (122.3)                       299.0       68.0
``u_bank0`` to west strip       107.7 (122.3)    83.8             23.7             107.5 (322.5)      444.9       19.5
==============================  ===============  ===============  ===============  =================  ==========  ==========

* Every part is within its budget at both corners.
* Between two partitions the least margins at SS are 77.4 ps on a driver side (result credits from
  ``u_finish`` to ``u_bank3``), 48.7 ps on a channel (park lane A from ``u_bank0`` to ``u_bank1``)
  and 38.3 ps on a receiver side (fill from ``u_bank1`` to ``u_bank3``).
* The top's share keeps 59.5 ps at least on the hops that it launches (request credits into
  ``u_bank1``) and 62.7 ps on those that it captures (hit credits from ``u_bank0``). The
  partitions' sides of these hops keep 31.7 ps at least (the hit bus into ``u_bank0``).
* The skew within the channel is 13.4 to 61.0 ps at SS and 9.2 to 44.3 ps at FF.
