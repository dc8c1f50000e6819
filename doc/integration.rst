Dinajpur-HAU integration notes
==============================

Dinajpur-HAU sits beside the traversal unit of one ray-tracing core, with its intake on the west
edge, its line request and fill ports on the north edge towards the L1, and its result port on the
east edge towards the shader register files. The outline is 514 x 343 um. The port protocols and
record layouts are given in the interface specification, and these notes cover what the surrounding
units must do.

Outline and pins
----------------

=================  ==========  ===================================================================
interface          edge        placement
=================  ==========  ===================================================================
intake             west        both lanes bit by bit over the height of the edge, M4 and M6
reset and scan     west        below the intake pins, M4 and M6
line request       north       within 60 um centred on x = 230 um, M5
fill               north       within the same 60 um, M5
result             east        over the height of the edge, M4 and M6
``clk``            south       x = 6 um, at the south-west corner, M5
=================  ==========  ===================================================================

The block uses M1 to M7 for signals and M8 and M9 for power. Its grid is fed at bump points on M9.

L1 ports in this unit's reset domain
------------------------------------

The L1 side of the line request and fill ports must be reset together with this unit. While
``rst_n`` is low the L1 must:

* drop the requests of this unit that it has accepted and not yet answered, and the fills for
  this unit that it has not yet sent,
* clear the fill credits that it holds for this unit,
* ignore ``req_valid`` and ``fill_credit``.

Without this rule a fill for a request made before the reset can reach an MSHR that was allocated
again after it, and the new line is completed with the old line's data. The model checking of the
line protocol shows the failure with one short ``rst_n`` pulse. The unit keeps its side quiet
too. Its ``req_valid`` and ``fill_credit`` are low, and ``fill_valid`` is ignored, from the first edge
after ``rst_n`` falls until one cycle after its logic has left reset. A fill whose MSHR is idle is discarded,
but that alone does not make a stale fill safe.

Credits and handshakes
----------------------

==========================  =================  ==================================================
link                        count              rule
==========================  =================  ==================================================
fill credits held by L1     4                  granted as four ``fill_credit`` pulses on
                                               consecutive cycles after the unit leaves reset,
                                               one pulse returned per fill registered
intake                      2 records a cycle  ``intake0_ready`` = ``intake1_ready``, high while
                                               the intake FIFO has two or more free entries
line request                1 a cycle          valid/ready; ``req_data`` holds while stalled
result                      1 a cycle          valid/ready; ``res_data`` holds while stalled
==========================  =================  ==================================================

The L1 may answer requests in any order and must echo ``req_data[47:43]`` (bank, kind, MSHR) in
``fill_id``. It sends at most one fill per cycle and only while it holds a credit. At most 32
requests (4 banks x 8 MSHRs) are outstanding at once.

Clock
-----

``clk`` arrives at the south-west corner. The insertion delay from that pin to any register is
budgeted at 650 ps, to match the neighbouring units, and the skew across the block at 120 ps. The
figures below are plan estimates until the clock tree of the routed design is measured.

====================================================  ==============
item                                                  ps (plan)
====================================================  ==============
corner pin to each partition's ``clk`` pin            300
mismatch between partition pins                       20
partition pin to its registers                        300
insertion from the corner pin, at most                650
skew across both levels, at most                      120
====================================================  ==============

The top's port registers sit in the west and north strips, close to the trunk, and the result
port registers sit at the east edge of the finish partition. Their clock arrival lies inside the same
650 ps.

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
transfer until its logic has left reset, about 14 cycles after ``rst_n`` rises. A reset of this unit
alone discards all its work in flight, so the traversal unit must not expect results for hits that
it sent before the reset.

Power
-----

The static IR drop limit is 3% per rail across both levels, split as 2.0% in the top grid and 1.0%
inside each partition. The top's IR run loads each partition with that partition's workload power,
which the specification lists once measured.
