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
line request                1 a cycle          valid/ready, held until transfer (interface
                                               specification, section Protocols)
result                      1 a cycle          valid/ready, held until transfer (interface
                                               specification, section Protocols)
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

The figures below are measured on the routed layouts of b25e2b9: the insertion, skew and arrivals
by ``make checks`` (check-clock-tree, which times both levels flat with extracted parasitics), the
reference by flat timing (check-flat-timing), which takes it as the top's own timing does.
Arrivals are from the corner pin, at SS and at FF; a mid arrival is the mean of a register's early
and late arrival.

=====================================================  ============  ============
item                                                   SS, ps        FF, ps
=====================================================  ============  ============
insertion, corner pin to the latest register           569.1         395.5
skew across both levels                                67.9          52.2
arrival at the top's registers (mid)                   506.5-513.8   339.9-347.3
arrival at the partitions' registers (mid)             491.1-533.3   329.2-370.4
reference of the port budgets (mean at the top's       510.9         343.4
registers)
=====================================================  ============  ============

Every port's external budget counts from the reference, the mean clock arrival at the top's own
registers (section Port budgets): a neighbour times its side of a port as if its own register were clocked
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

The static IR drop limit per rail is 3%, split into 1.0% for each partition's own grid and 2.0%
for the top's grid, as the specification gives in section Power. The grid is fed at bumps on M9
(``signoff/hau_top.bumps.toml``, written by ``scripts/bumps.py``): each rail has a bump every
43.2 um across and up the die, the two rails staggered by 21.6 um.

Power in the sustained workload (bench run ``workload``, TT, whole runs of the release run of
b25e2b9):

==================  ==========  =====================
level               power, mW   static drop, VDD/VSS
==================  ==========  =====================
``hau_bank``, each  89.2        0.79% / 0.79%
``hau_finish``      133.8       0.51% / 0.56%
whole design        506.5       see below
==================  ==========  =====================

The top's IR run loads each partition instance with that partition's power from its own run, as
one sink per M6 supply pin stripe at the partition's centre column. It reads 3.81% on VDD and
3.87% on VSS at those centre nodes, which a partition never sees, since it draws its current
through its own grid along the whole length of each stripe. The top's own cells read 1.24% and
1.16% in the same run. From the bumps to the worst cell of any partition the drop is at most
2.03% on VDD and 1.95% on VSS (``make checks``, check-ir-budget).

Hand-off views
--------------

``make views`` builds every view of each level from its final database in ``build/LEVEL/``:

=====================  ======================================  =====================================
view                   made from                               compared with
=====================  ======================================  =====================================
``final.gds``          the final DEF, the kit's cell GDS and   LVS and DRC in the level's whole
                       the partitions' GDS (KLayout)           sign-off run (DRC on a sample of
                                                               windows)
``abstract/LEVEL.lef`` the final database, pins and            read by the top's flow and the top's
                       obstructions of every layer             sign-off run, which passed LVS
``abstract/LEVEL_SS``, the final database and its extracted    the top's flow and sign-off timing;
``_TT``, ``_FF.lib``   parasitics, each corner in a session    flat timing of the same layouts
                       of its own, without a driving cell      (worst paths only)
``final.v``            the final database                      equivalence with the RTL (make
                                                               equivalence), scan held off
``final.spef``         extraction of the final database        not compared
``final.sdc``,         the functional and the scan shift       the sign-off command's timing of the
``final_shift.sdc``    constraints, read on the final          same mode
                       database with its parasitics
=====================  ======================================  =====================================

What was not compared: the LEF's obstructions against the database shape by shape, each Liberty's
port timing against flat timing port by port (only the worst paths of flat timing and of the top's
timing with the views were set side by side), and the SPEF against another extractor. The kit's
SRAMs and register files have no layout, so they stay empty cells in the GDS, and their timing is
a typical view with 10% derates, so every path through them is an estimate.

The four banks are one master: ``u_bank0`` to ``u_bank3`` are instances of ``hau_bank``, placed R0,
and the top reads the one GDS, LEF and set of Liberty views of ``build/hau_bank``, which is the GDS
of the bank's own sign-off run.

Known limits
------------

* The top's static drop in the sign-off command's run is over its 2.0% at the partitions' centre
  nodes (see Power); the design is not signed off while that row is open.
* The sign-off command's DRC ran on a sample of each die's windows and does not judge the rules
  that stock blocks break too.
