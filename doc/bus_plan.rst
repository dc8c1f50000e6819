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
budget and 10 ps for the strip, 380 ps in all. ``res_ready`` gets 20 ps for the strip, 390 ps in
all, since the routed top of 77b0ddd took 13 ps from its port to the partition's pin and missed
setup there by 3.0 ps. The top ports carry the external budgets given in the integration
notes, section Port budgets, and in scan shift mode every partition port carries the same budget as
the top ports.

The bus budget check (``make check-bus-budget``) takes the worst setup path of every hop of a bus,
from one register stage to the next, in flat timing of both levels and splits it at the partition
pins. The driver side runs from the launch clock at the register to the last cell of the driving
partition, and the receiver side from the first cell of the receiving partition to the capturing
register, with its setup time. The channel takes the rest: the top's wires, repeaters and strip
buffers, and the clock skew (the late launch arrival less the early capture arrival and the common
path credit). Where the top's own registers drive or receive, the top's side is the register and
the gates of its own logic, and only its buffers and inverters count as channel. A hierarchical pin
has no timing point, so the short wires between a partition's port cells and its pins count as
channel too. The three parts and the slack add up to 660 ps, and a hop over budget on any part
fails even where its flat path meets timing.

Bus budgets of the routed layouts
---------------------------------

We ran the bus budget check's script (``scripts/bus_budget.tcl``) in functional mode at SS and FF on
the level views of the routed layouts of commit 236257f, whose partitions were routed at 85d348e.
The table gives the worst setup path of each hop at SS, where every part is tighter than at FF.
Each part is given in ps with its margin to the budget in parentheses, and parts over budget are in
bold. The last two columns are the hop's setup slack at SS and its worst hold slack at FF, which
the check takes for each hop. The finish partition's result port reaches the top's ports through
the east strip's buffers alone, so it is not a hop of any bus and is timed against its external budget
in the top's own timing.

============================  =============  ==================  =================  ========  ========
hop                           driver, 230    channel, 200        receiver, 230      setup     hold
                                                                                    slack SS  slack FF
============================  =============  ==================  =================  ========  ========
hit, north row
west strip to ``u_bank0``     59.7 (170.3)   **295.3 (-95.3)**   175.4 (54.6)       129.6     68.5
``u_bank0`` to ``u_bank1``    117.8 (112.2)  134.7 (65.3)        177.0 (53.0)       230.5     80.2
hit, south row
west strip to ``u_bank2``     61.8 (168.2)   **237.0 (-37.0)**   149.2 (80.8)       212.0     63.2
``u_bank2`` to ``u_bank3``    117.8 (112.2)  126.4 (73.6)        177.0 (53.0)       238.8     75.9
hit credits, north row
``u_bank1`` to ``u_bank0``    140.8 (89.2)   55.4 (144.6)        111.9 (118.1)      351.8     66.5
``u_bank0`` to west strip     134.1 (95.9)   116.7 (83.3)        **262.7 (-32.7)**  146.5     80.4
hit credits, south row
``u_bank3`` to ``u_bank2``    141.9 (88.1)   63.3 (136.7)        111.8 (118.2)      343.0     69.4
``u_bank2`` to west strip     137.4 (92.6)   118.2 (81.8)        **252.4 (-22.4)**  152.0     83.3
park lane A
west strip to ``u_bank0``     74.3 (155.7)   147.4 (52.6)        180.5 (49.5)       257.8     58.2
``u_bank0`` to ``u_bank1``    114.8 (115.2)  155.4 (44.6)        130.2 (99.8)       259.7     80.0
``u_bank1`` to ``u_finish``   109.9 (120.1)  109.2 (90.8)        143.5 (86.5)       297.4     50.9
park lane B
west strip to ``u_bank2``     77.2 (152.8)   **337.8 (-137.8)**  163.6 (66.4)       81.4      89.3
``u_bank2`` to ``u_bank3``    114.9 (115.1)  147.2 (52.8)        130.2 (99.8)       267.7     76.0
``u_bank3`` to ``u_finish``   109.9 (120.1)  136.1 (63.9)        121.4 (108.6)      292.6     58.1
result of ``u_bank0``
``u_bank0`` to ``u_bank1``    115.9 (114.1)  141.6 (58.4)        151.3 (78.7)       251.2     62.2
``u_bank1`` to ``u_finish``   101.0 (129.0)  118.7 (81.3)        158.1 (71.9)       282.2     55.2
result of ``u_bank2``
``u_bank2`` to ``u_bank3``    115.9 (114.1)  133.3 (66.7)        151.2 (78.8)       259.5     58.4
``u_bank3`` to ``u_finish``   108.5 (121.5)  136.2 (63.8)        155.9 (74.1)       259.5     61.4
result of ``u_bank1``
``u_bank1`` to ``u_finish``   139.3 (90.7)   45.4 (154.6)        145.9 (84.1)       329.4     40.2
result of ``u_bank3``
``u_bank3`` to ``u_finish``   107.1 (122.9)  149.6 (50.4)        91.9 (138.1)       311.4     48.5
result credits, north row
``u_finish`` to ``u_bank1``   146.7 (83.3)   72.0 (128.0)        121.6 (108.4)      319.7     83.4
``u_bank1`` to ``u_bank0``    148.1 (81.9)   55.3 (144.7)        125.9 (104.1)      330.6     72.9
result credits, south row
``u_finish`` to ``u_bank3``   121.3 (108.7)  101.7 (98.3)        118.8 (111.2)      318.1     82.4
``u_bank3`` to ``u_bank2``    148.0 (82.0)   64.4 (135.6)        125.9 (104.1)      321.8     76.3
fill
north strip to ``u_bank0``    68.2 (161.8)   **367.6 (-167.6)**  132.5 (97.5)       91.8      65.2
north strip to ``u_bank1``    69.5 (160.5)   **350.0 (-150.0)**  140.4 (89.6)       100.1     85.2
``u_bank0`` to ``u_bank2``    105.1 (124.9)  115.9 (84.1)        191.8 (38.2)       247.2     56.1
``u_bank1`` to ``u_bank3``    105.0 (125.0)  105.1 (94.9)        191.7 (38.3)       258.2     53.3
line request, west column
``u_bank2`` to ``u_bank0``    113.1 (116.9)  129.8 (70.2)        127.5 (102.5)      289.7     66.3
``u_bank0`` to north strip    92.9 (137.1)   187.7 (12.3)        **254.7 (-24.7)**  124.7     49.4
line request, east column
``u_bank3`` to ``u_bank1``    113.2 (116.8)  137.5 (62.5)        127.4 (102.6)      281.9     70.8
``u_bank1`` to north strip    113.1 (116.9)  171.9 (28.1)        **281.6 (-51.6)**  93.5      75.0
request credits, west column
north strip to ``u_bank0``    69.8 (160.2)   154.6 (45.4)        142.9 (87.1)       292.8     84.8
``u_bank0`` to ``u_bank2``    113.9 (116.1)  40.3 (159.7)        137.8 (92.2)       368.0     67.3
request credits, east column
north strip to ``u_bank1``    95.3 (134.7)   **268.7 (-68.7)**   127.0 (103.0)      169.0     165.8
``u_bank1`` to ``u_bank3``    113.9 (116.1)  30.5 (169.5)        137.8 (92.2)       377.7     64.4
slot release
``u_finish`` to ``u_bank1``   107.5 (122.5)  160.8 (39.2)        105.8 (124.2)      285.9     101.8
``u_bank1`` to ``u_bank0``    117.5 (112.5)  132.7 (67.3)        107.7 (122.3)      302.1     66.8
``u_bank0`` to west strip     120.2 (109.8)  103.5 (96.5)        56.7 (173.3)       379.5     15.9
============================  =============  ==================  =================  ========  ========

* Every hop between two partitions is within all three budgets at both corners. At SS the least
  margins are 81.9 ps on a driver side (result credits from ``u_bank1`` to ``u_bank0``), 39.2 ps on
  a channel (slot release into ``u_bank1``) and 38.2 ps on a receiver side (fill into the south
  banks).
* Six hops from the top's registers go over the channel budget at SS, by 37.0 to 167.6 ps. Their
  registers sit in the strips away from the partition pins, and the buffered wires from register to
  pin take 192 to 326 ps. The register's clock to output (60 to 95 ps) is all that these hops
  spend on the driver side, so their flat paths still meet setup, with 81.4 ps at least.
* Four hops into the top's registers go over the receiver budget at SS, by 22.4 to 51.6 ps. The
  distributor's credit counters receive the hit credits of both rows, and the request FIFOs'
  write logic receives the line requests of both columns.
* At FF every part of every hop is within its budget. The least margin is 9.1 ps, on the channel of
  park lane B from the west strip.
* The skew within the channel is 20 to 65 ps at SS and 10 to 46 ps at FF.
* Every hop meets hold at FF. The least slack is 15.9 ps, on the slot release from ``u_bank0`` to
  the west strip.

The check therefore fails on these layouts, on the ten parts in bold.
