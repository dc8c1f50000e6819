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
