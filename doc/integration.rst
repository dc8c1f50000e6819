Dinajpur-HAU integration notes
==============================

Dinajpur-HAU sits beside the traversal unit of one ray-tracing core, with its intake on the west
edge, its line request and fill ports on the north edge towards the L1, and its result port on the
east edge towards the shader register files. Its outline, partition origins and routing layers are
derived in the specification, section Floorplan. The port protocols and record layouts are given in
the interface specification, and these notes cover what the surrounding units must do.

Outline and pins
----------------

===================  ==========  ==============================================================
pins                 edge        placement
===================  ==========  ==============================================================
intake               west        160 um centred on the row channel (y = 163 um), both lanes
                                 interleaved bit by bit with the valids and readies in the
                                 middle, M4 and M6
``rst_n``, scan      west        below the intake, ``rst_n``, ``scan_en``, the scan ports of
                                 ``u_bank2`` and two of the top's own chains, M4 and M6
scan                 west        above the intake, the other two top chains and the scan ports
                                 of ``u_bank0``, M4 and M6
scan                 north       scan ports of ``u_bank1``, x = 262 to 272 um, M5
scan                 south       scan ports of ``u_bank3`` at x = 226 to 234 um and of
                                 ``u_finish`` at x = 437 to 445 um, M5
line request, fill   north       over the middle channel, as the specification derives, M5
result               east        at the heights of the finish partition's own result pins, over
                                 the height of the edge, M4 and M6
``clk``              south       x = 6 um, at the south-west corner, M5
===================  ==========  ==============================================================

The scan ports of ``u_bank1``, ``u_bank3`` and ``u_finish`` leave at the mouths of the channels that
reach those partitions, because the top has no horizontal layer over a partition. The block's grid
is fed at bump points on M9.

L1 ports in this unit's reset domain
------------------------------------

The L1 side of the line request and fill ports must be reset together with this unit. While
``rst_n`` is low the L1 must:

* drop the requests of this unit that it has accepted and not yet answered, and the fills for
  this unit that it has not yet sent,
* clear the fill credits that it holds for this unit,
* ignore ``req_valid`` and ``fill_credit``.

The L1 must take the first rising edge of ``clk`` after ``rst_n`` falls as a reset edge as well. A
request or fill that transfers on that edge belongs to the state that the reset discards.

Without this rule a fill for a request made before the reset can reach an MSHR that was allocated
again after it, and the new line is completed with the old line's data. The model checking of the
line protocol shows the failure with one short ``rst_n`` pulse. The unit keeps its side quiet too,
as the interface specification describes in section Reset. A fill whose MSHR is idle is discarded,
but that alone does not make a stale fill safe.

Credits and handshakes
----------------------

==========================  =================  ==================================================
link                        count              rule
==========================  =================  ==================================================
fill credits held by L1     ``FILL_CREDITS``   granted as pulses of ``fill_credit`` after the unit
                                               leaves reset, one pulse returned per fill
                                               registered (interface specification, section
                                               Protocols)
intake                      2 records a cycle  ``intake0_ready`` = ``intake1_ready``, high while
                                               the intake FIFO has two or more free entries
line request                1 a cycle          valid/ready, ``req_data`` holds while stalled
result                      1 a cycle          valid/ready, ``res_data`` holds while stalled
==========================  =================  ==================================================

The L1 may answer requests in any order and must echo ``req_data[47:43]`` (bank, kind, MSHR) in
``fill_id``. It sends at most one fill per cycle and only while it holds a credit. At most 32
requests (4 banks x 8 MSHRs) are outstanding at once.

Clock
-----

``clk`` arrives at the south-west corner. The insertion delay from that pin to any register and the
skew across the block are limited by the specification, section Clocking, to 650 ps and 120 ps, to
match the neighbouring units. The top's port registers sit in the west and north strips, and the
result port registers at the east edge of the finish partition.

The figures below are measured on the routed layouts of 236257f (with the partitions of
85d348e): the insertion, skew and arrivals by ``make checks`` (check-clock-tree, which times both
levels flat with extracted parasitics), the reference by the top's own timing with the partitions'
views. Arrivals are from the corner pin, at SS and at FF; a mid arrival is the mean of a register's early
and late arrival.

=====================================================  ============  ============
item                                                   SS, ps        FF, ps
=====================================================  ============  ============
insertion, corner pin to the latest register           587.2         403.8
skew across both levels                                72.9          56.5
arrival at the top's registers (mid)                   520.4-531.0   347.4-359.2
arrival at the partitions' registers (mid)             496.8-550.5   332.7-378.4
reference of the port budgets (mean arrival)           525.6         354.1
=====================================================  ============  ============

Every port's external budget counts from the reference, the mean clock arrival at the registers
(section Port budgets): a neighbour times its side of a port as if its own register were clocked
at that arrival. The result ports are driven and read by the finish partition's registers through
the east strip's buffers, which the top's own timing includes.

Port budgets
------------

The external budgets are the part of the 680 ps cycle that a path may spend outside the block. They
are the same in both directions, and 3 ns each in scan shift mode (100 MHz).

=================  ============================================  ==========
interface          ports                                         budget, ps
=================  ============================================  ==========
intake             ``intake{0,1}_valid``, ``_ready``, ``_data``  270
line request       ``req_valid``, ``req_ready``, ``req_data``    300
fill               ``fill_valid``, ``fill_id``, ``fill_data``,   340
                   ``fill_credit``
result             ``res_valid``, ``res_ready``, ``res_data``    370
reset and scan     ``rst_n``, ``scan_en``, ``scan_in``,          270
                   ``scan_out``
=================  ============================================  ==========

Inputs are budgeted with a BUFx4 driver and outputs with a 5 fF load. Each port is launched or
captured by a register next to its pin, except ``res_*``, whose registers are in the finish partition
at the east edge and reach the pins through buffers only.

Reset
-----

``rst_n`` may be asserted at any time and for any length, one cycle included. The unit accepts no
transfer until its logic has left reset, and the interface specification gives the edges in
section Reset. A reset of this unit alone discards all its work in flight, so the traversal unit
must not expect results for hits that it sent before the reset.

Power
-----

The static IR drop limit per rail is split between the top grid and the partitions as the
specification gives in section Power. The top's IR run loads each partition with that partition's
workload power, which the specification lists once measured.
