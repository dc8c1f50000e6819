Dinajpur-HAU interface specification
====================================

Dinajpur-HAU accepts curve hits on two intake lanes, fetches the segment and strand lines it misses
from the L1 over a line request port and a fill port, and returns one result per hit on the result
port. Every port is launched or captured by a register next to its pin, and ``_ready`` and
``fill_credit`` are register outputs. All ports are synchronous to ``clk``. Bit 0 is the least
significant bit of each field, and a three-component field holds x in its lowest 32 bits, then y,
then z.

Top ports
---------

=================  ===  =====  ==============================================================
port               dir  width  description
=================  ===  =====  ==============================================================
``clk``            in   1      clock, 680 ps in functional mode, 10 ns in scan shift
``rst_n``          in   1      reset, active low, asynchronous assertion
``scan_en``        in   1      scan shift enable, also the test enable of the clock gates
``scan_in``        in   84     scan chain inputs
``scan_out``       out  84     scan chain outputs
``intake0_valid``  in   1      lane 0 record valid
``intake0_ready``  out  1      lane 0 ready (register output)
``intake0_data``   in   336    lane 0 intake record
``intake1_valid``  in   1      lane 1 record valid
``intake1_ready``  out  1      lane 1 ready (register output, equal to ``intake0_ready``)
``intake1_data``   in   336    lane 1 intake record
``req_valid``      out  1      line request valid
``req_ready``      in   1      line request ready
``req_data``       out  48     line request
``fill_valid``     in   1      fill valid
``fill_id``        in   5      fill id, echoes bank, kind and MSHR of the request
``fill_data``      in   512    line data
``fill_credit``    out  1      one pulse returns one fill credit (register output)
``res_valid``      out  1      result valid
``res_ready``      in   1      result ready
``res_data``       out  336    result record
=================  ===  =====  ==============================================================

Protocols
---------

* Intake is valid/ready on each lane. A record transfers on a lane at an edge where its valid and
  ready are both high. Both ready outputs are one register, high when the intake FIFO has at least two
  free entries, so both lanes may transfer in the same cycle. Intake order is by cycle, and lane 0
  comes before lane 1 within a cycle. The sender puts the older of two records on lane 0. A record
  that has not transferred may be changed or withdrawn.
* The line request port is valid/ready. ``req_valid`` and ``req_data`` hold until the request
  transfers, except as section Reset says.
* The fill port is credit based. The L1 holds the credits and sends a fill only while it holds one.
  After the unit leaves reset it grants ``FILL_CREDITS`` = 4 pulses of ``fill_credit`` on consecutive
  cycles. The first pulse follows the edge at which the ports open. It then returns one pulse for
  each fill that it registers, one cycle after the fill port register. A return that falls within
  the initial grant is sent after it, so the first run of pulses can be longer than
  ``FILL_CREDITS``. Fills may come back in any order, and each echoes in ``fill_id`` the bank, kind
  and MSHR of its request.
* The result port is valid/ready, and ``res_valid`` and ``res_data`` are register outputs. They
  hold until the result transfers, except as section Reset says. Results leave out of order. The
  tag identifies the hit.

Records
-------

Intake record (336 bits). Bit 0 selects a hit (0) or a configuration (1).

==============  =========  ==============================================================
field           bits       description
==============  =========  ==============================================================
kind            0          0 hit, 1 configuration
tag             16:1       returned with the result, unique among hits in flight. A tag is
                           free again from the edge at which its result transfers, so a new
                           hit may carry it on that edge.
``seg_id``      48:17      segment id, bank = bits 1:0 of it
``strand_id``   75:49      strand id
attr_sel        79:76      word of the 16-word attribute line returned with the result
u               111:80     curve parameter, binary32
t               143:112    ray distance, binary32
origin          239:144    ray origin, 3 x binary32
direction       335:240    ray direction, 3 x binary32
==============  =========  ==============================================================

Configuration record (kind 1, lane 0). A configuration on lane 1 is accepted and dropped, in order.
The bits above 47 are ignored.

==============  =========  ==============================================================
field           bits       description
==============  =========  ==============================================================
kind            0          1
opcode          2:1        0 segment base, 1 attribute base, 2 invalidate, 3 invalidate one
                           line (release 1.3)
inv_seg         3          opcode 2: clear the segment valid bits, opcode 3: clear one
                           segment line
inv_attr        4          opcode 2: clear the attribute valid bits, opcode 3: clear one
                           attribute line
base            47:5       opcodes 0 and 1: new line address base (43 bits), opcode 3: the
                           ids of the lines (``base[31:0]`` as a ``seg_id``, ``base[26:0]``
                           as a ``strand_id``)
==============  =========  ==============================================================

Line request ``req_data`` (48 bits) and ``fill_id`` (5 bits):

==============  ============  ===========  ==============================================
field           ``req_data``  ``fill_id``  description
==============  ============  ===========  ==============================================
line            42:0                       line address (64-byte lines)
mshr            44:43         1:0          MSHR within the kind
kind            45            2            0 segment, 1 attribute
bank            47:46         4:3          bank
==============  ============  ===========  ==============================================

The line address is base + id, a 43-bit sum with the id zero-extended. A segment line's id is
``seg_id`` (all 32 bits) and an attribute line's id is ``strand_id``.

Fill data (512 bits). A segment line holds four control points. Control point k occupies bits
128k + 127 to 128k and holds {r, z, y, x} with x in its lowest 32 bits. An attribute line holds 16
words, word j in bits 32j + 31 to 32j.

Result record (336 bits):

==============  =========  ==============================================================
field           bits       description
==============  =========  ==============================================================
tag             15:0       tag of the hit
point           111:16     hit point P, 3 x binary32
normal          207:112    N, 3 x binary32 (not normalized)
tangent         303:208    T, 3 x binary32
attribute       335:304    word attr_sel of the strand's attribute line
==============  =========  ==============================================================

Registers
---------

Each bank holds a copy of the configuration. A configuration goes to all four banks, so the
copies are equal.

=================  =====  =====  ===========================================================
register           width  reset  description
=================  =====  =====  ===========================================================
segment base       43     0      written by opcode 0, which also clears the segment valid bits
attribute base     43     0      written by opcode 1, which also clears the attribute valid bits
segment valid      256    0      one per segment line index (``seg_id[9:2]``), set by a fill,
                                 all cleared by opcodes 0 and 2, one cleared by opcode 3
attribute valid    64     0      one per attribute line index (``strand_id[5:0]``), set by a
                                 fill, all cleared by opcodes 1 and 2, one cleared by opcode 3
=================  =====  =====  ===========================================================

The caches are direct mapped. A segment line is held at index ``seg_id[9:2]`` with tag
``seg_id[31:10]``, and an attribute line at index ``strand_id[5:0]`` with tag ``strand_id[26:6]``. A tag
word whose parity is wrong reads as a miss.

One-line invalidate (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3: configuration opcode 3 invalidates one line. The bits ``inv_seg`` and ``inv_attr``
select the kinds, and the base field holds the ids.

* With ``inv_seg`` set, the bank whose ``bank_id`` equals ``base[1:0]`` clears its segment valid bit
  at index ``base[9:2]``. These are the bank and index of the segment whose ``seg_id`` is
  ``base[31:0]``.
* With ``inv_attr`` set, every bank clears its attribute valid bit at index ``base[5:0]``, the index
  of the strand whose ``strand_id`` is ``base[26:0]``. Any bank can hold a strand's line, so the
  clear goes to all four.
* With both bits set, both lines are cleared. With neither set, opcode 3 has no effect.
* Opcode 3 leaves both bases unchanged.

The bit is cleared whatever line the index holds. The tags sit in the SRAMs and the valid bits are
flops, so the invalidate makes no tag compare. A line of another id at the same index is dropped as
well and is fetched again on its next hit.

Release 1.2 implements opcode 3 as no effect, whatever its bits. Software that sends opcode 3 with
``inv_seg`` or ``inv_attr`` set as padding, as some of the release 1.2 testbench cases do, now
causes refetches, never a wrong result.

Result computation
------------------

All arithmetic is binary32 with the rules below, and the RTL, the reference model and the testbench
compute identical bits.

* Each operation rounds once, to nearest even. Denormal inputs are read as zero of the same sign. A
  result whose magnitude, rounded to 24 bits with an unbounded exponent, is below 2^-126 is a zero of
  the result's sign. Overflow gives infinity.
* An exact zero sum is +0, except (-0) + (-0) = -0. A difference b - a is the sum b + (-a).
* inf - inf, 0 x inf and any NaN operand give 0x7FC00000, and every NaN result is 0x7FC00000.

The bank evaluates the segment at u. lerp(a, b, u) is three rounded operations: d = b - a, m = u x d,
r = a + m. For each of x, y, z and r: Q_i = lerp(P_i, P_i+1) for i = 0 to 2, R_i = lerp(Q_i, Q_i+1) for
i = 0 and 1, S = lerp(R_0, R_1). The curve point is C = S.xyz, the radius w = S.r, and the tangent
T = (R_1 - R_0).xyz, which is the d term of the last lerp.

The finish partition forms, per axis, m = t x D and P = O + m, then V = P - C. If w after flushing is
zero, negative, infinite or NaN, N = V. Otherwise N = V x recip(w) per axis, where recip(w) is formed
from w's biased exponent e and fraction f:

* idx = f[22:16] and g = TABLE[idx], with TABLE[i] = min(255, round_half_up(256 x (2 / (1 + (i + 0.5) /
  128) - 1))).
* The seed y0 has sign 0, biased exponent 253 - e and fraction {g, 15'b0}. If 253 - e <= 0, y0 = +0.
* Two Newton-Raphson steps follow, each of three rounded operations: t = w x y, s = 2.0 - t,
  y = y x s. recip(w) is y after the second step.

Partition ports
---------------

Bank (``hau_bank``, parameter ``LERP_LANES`` = 4, 1 to 4 allowed). Station outputs are one register
stage after the matching input. Ports of a station or feedthrough that a placement does not use are
tied off at the top.

===================  ===  =====  ==============================================================
port                 dir  width  description
===================  ===  =====  ==============================================================
``clk``              in   1      clock
``rst_n``            in   1      synchronous reset from the top's stage 2
``bank_id``          in   2      {row, column}, tied at the top and registered at the pin
``scan_en``          in   1      scan shift enable
``scan_in``          in   16     scan chain inputs
``scan_out``         out  16     scan chain outputs
``hit_w_in``         in   103    row hit bus from the west, written straight into the hit queue
``hit_e_out``        out  103    station of ``hit_w_in``
``hitcr_e_in``       in   1      hit-queue credit of the east neighbour
``hitcr_w_out``      out  2      {station copy of ``hitcr_e_in``, own credit}
``park_w_in``        in   248    park lane from the west
``park_e_out``       out  248    station of ``park_w_in``
``res_w_in``         in   264    result of the west neighbour
``res_e_own_out``    out  264    own result register
``res_e_fwd_out``    out  264    station of ``res_w_in``
``rescr_e_in``       in   2      {credit for the west neighbour, own credit}
``rescr_w_out``      out  1      station copy of ``rescr_e_in[1]``
``fill_n_in``        in   518    fill bus from the north
``fill_s_out``       out  518    station of ``fill_n_in``, a copy that drives only these pins
``req_s_in``         in   49     request of the south neighbour
``req_n_own_out``    out  49     own request register
``req_n_fwd_out``    out  49     station of ``req_s_in``
``reqcr_n_in``       in   2      {credit for the south neighbour, own credit}
``reqcr_s_out``      out  1      station copy of ``reqcr_n_in[1]``
``rel_e_in``         in   8      slot release from the east
``rel_w_out``        out  8      station of ``rel_e_in``
===================  ===  =====  ==============================================================

The hit queue holds ``HIT_QUEUE_DEPTH`` = 8 records. The distributor starts with 8 credits per bank,
and the own credit of ``hitcr_w_out`` pulses once for each record, hit or configuration, that leaves
the queue (none for the other column's hits).

Finish (``hau_finish``):

===================  ===  =====  ==============================================================
port                 dir  width  description
===================  ===  =====  ==============================================================
``clk``              in   1      clock
``rst_n``            in   1      synchronous reset from the top's stage 2
``port_en``          in   1      port enable register of the top
``scan_en``          in   1      scan shift enable
``scan_in``          in   16     scan chain inputs
``scan_out``         out  16     scan chain outputs
``bres0_in``         in   264    result of bank 0, through the station of bank 1
``bres1_in``         in   264    result of bank 1
``bres2_in``         in   264    result of bank 2, through the station of bank 3
``bres3_in``         in   264    result of bank 3
``rescr_out``        out  4      one credit pulse per FIFO pop, bit b for bank b
``park_a_in``        in   248    park lane A (north row, slots 0-63)
``park_b_in``        in   248    park lane B (south row, slots 64-127)
``rel_out``          out  8      slot release, towards ``u_bank1``
``res_valid``        out  1      result port valid, a register of the next valid AND ``port_en``
``res_ready``        in   1      result port ready
``res_data``         out  336    result port record
===================  ===  =====  ==============================================================

While a partition's logic is in reset, the valid bits and credit pulses at its outputs are low. Its
other outputs are free.

Partition buses
---------------

==================  =====  ===========================================================================
bus                 width  fields (bit 0 first)
==================  =====  ===========================================================================
hit bus             103    valid 0, config 1, column 2, slot 9:3, ``seg_id[31:2]`` 39:10,
                           ``strand_id`` 66:40, attr_sel 70:67, u 102:71
hit bus, config     103    valid 0, config 1 (= 1), opcode 11:10, inv_seg 12, inv_attr 13, base 56:14.
                           Other bits are ignored.
park lane           248    valid 0, slot 7:1, tag 23:8, t 55:24, origin 151:56, direction 247:152
bank result         264    valid 0, slot 7:1, C 103:8, T 199:104, w 231:200, attribute word 263:232
fill bus            518    valid 0, ``fill_id`` 5:1, data 517:6
request bus         49     valid 0, ``req_data`` 48:1
slot release        8      valid 0, slot 7:1
==================  =====  ===========================================================================

A bank takes from its hit bus the hits whose column equals ``bank_id[0]`` and all configurations. It
rebuilds ``seg_id`` as {``seg_id[31:2]``, ``bank_id``}. The parking store keeps bits 247:8 of a park
lane record per slot, extended by 16 zero bits to 256 bits over four register files of a half: the
first holds bits 63:0, the last bits 255:192.

Reset
-----

While ``rst_n`` is low and until the logic has left reset, no port accepts a transfer. The ports
are closed by the port enable, a register that falls at the first edge after ``rst_n`` falls and
rises one edge after the logic has left reset.

* ``intake0_ready``, ``intake1_ready``, ``req_valid`` and ``fill_credit`` are low from the first
  edge after ``rst_n`` falls until the port enable rises. A record or request can still transfer on
  that first edge, and it is discarded with the rest.
* ``fill_valid`` is ignored from the second edge after ``rst_n`` falls until the port enable rises.
* ``res_valid`` is loaded with the next result valid ANDed with the port enable, so it is low from
  the second edge after ``rst_n`` falls. A result can still leave on the first or second edge.
* The logic leaves reset at the 14th edge after ``rst_n`` rises (two synchronizer stages, the
  stretch of 8 and the pipeline of 4), and the ports open at the 15th, for a pulse of any width.

A reset discards all accepted hits, pending results and outstanding line requests. The
configuration bases return to 0 and all valid bits clear. After reset the unit grants
``FILL_CREDITS`` credit pulses as described above.

The L1 side of the request and fill ports is in this unit's reset domain. While ``rst_n`` is low the
L1 drops the requests and fills it holds for this unit, clears its fill credits, and ignores
``req_valid`` and ``fill_credit``. It treats the first edge after ``rst_n`` falls as a reset edge
too, so a request or fill that transfers on that edge belongs to the state that the reset
discards. The integration notes give this rule to the L1.

Where requests meet
-------------------

These outcomes are architectural, and the testbench may check them. Where the order is free, it says
so.

Two hits on one line
   The second hit hits if the line is valid when it is looked up. If the first hit's miss is still
   outstanding, the second merges into the same MSHR, no second request is sent, and both complete with
   the same fill. The order of their results is free.

Two lines on one index
   The caches are direct mapped. Both lines may be outstanding at once, each in its own MSHR. Each fill
   writes the index when it arrives, so the later fill stays. Hits that waited on either line complete
   from the fill data of their line and do not depend on the line staying in the cache. A lookup that has read
   a line keeps what it read even if a fill replaces the line in the next cycle.

A fill against a lookup in the same cycle
   The fill has the SRAM port. No lookup starts in a cycle in which a bank's fill station holds a
   fill for that bank, even one for an idle MSHR that is then discarded. The lookup waiting at the
   head of the hit queue starts in the next cycle and sees the written line.

A fill passing a missing hit
   A hit that has missed a line and has not yet reached the miss queue captures the fill of that line
   when it passes (in either of the two cycles after its lookup). It completes from the fill data and
   sends no request for that line.

A configuration against hits and misses in flight
   A configuration takes effect in intake order. Hits before it complete with the old setting
   and hits after it with the new one. A bank holds the configuration until its lookups in flight
   and its miss queue are empty and all its MSHRs are idle, so no request of an earlier hit uses the new
   base and no later hit merges into a line requested before an invalidate. The order of results is
   free.

   Release 1.3: a one-line invalidate (opcode 3) is ordered like every configuration. It waits at the
   head of the hit queue until the bank's lookups, miss queue and MSHRs are empty, and its valid bits
   are cleared at the edge on which it leaves. No fill can set a valid bit at that edge, and no later
   hit merges into a request made before the invalidate. A hit after an invalidate completes with
   line data requested after the invalidate took effect. A hit before it may complete with data
   requested before or after.

A lane-1 hit beside a lane-0 configuration
   Both are accepted in the same cycle. The configuration comes first in intake order, so the hit uses
   the new setting. A configuration on lane 1 is accepted and dropped.

Slot release against reuse
   A slot is released when its result leaves the result port, after its parked ray was read. The
   release passes a register in the finish partition, the stations of ``u_bank1`` and ``u_bank0`` and
   the allocator's release register, and enters the free vector at the fourth edge after the one on
   which the result left. A slot becomes a candidate one edge after it enters the free vector, so a new hit takes it
   at the sixth edge at the earliest. A slot is never held by two hits, and a hit gets the lowest free
   slot of its half.

A result against its parking write
   The park lane record of a hit leaves the distributor on the same edge as its hit bus record. The
   parking write lands many cycles before the shortest bank path (queue, lookup, evaluator, result
   bus) can deliver the result, so a result never reads its slot before the write. The testbench
   asserts this.

A reset in mid-traffic
   Everything in flight is discarded, as described under Reset. Hits accepted before the reset, or on
   the first edge after ``rst_n`` falls, return no result, except one that leaves the result port on
   the first or second edge after ``rst_n`` falls. A hit offered in the first cycle in which
   ``intake0_ready`` is high again is accepted and completes normally, and a fill of a request sent
   before the reset never arrives.

Test plan
---------

The testbench plays traversal, the L1 and the result consumer. Its L1 returns line content given by a
fixed function of the line address A (43 bits) and the word j (0 to 15). Let h be the low 32 bits of
mix64((A << 4) | j), where mix64 computes, modulo 2^64:

* ``z ^= z >> 30; z *= 0xBF58476D1CE4E5B9``
* ``z ^= z >> 27; z *= 0x94D049BB133111EB``
* ``z ^= z >> 31``

For a segment line (request kind 0), word 4k + c is control point k, coordinate c (0 x, 1 y, 2 z,
3 r). Coordinates x, y and z are {h[31], 8'(126 + h[30:29]), h[22:0]} and r is
{1'b0, 8'(118 + h[30:29]), h[22:0]}. For an attribute line (kind 1), word j is h. Fill data bit
32j + b is bit b of word j. Override lines, a list of {kind, line address, 512-bit data}, take
precedence and give directed content such as a tapered tip.

The cases are generated by the case generator beside the reference model and are committed with it.

* ``RUN.in.hex`` holds one intake record per line (84 hex digits, bit 335 first), offered in file order.
  The testbench puts the older of two records on lane 0, and a configuration always on lane 0.
* ``RUN.exp.hex`` holds one expected result per hit, in input order. Tags are unique within a run.
* ``lines_RUN.hex`` holds the override lines of a run.
* The model takes configuration effects in intake order, so hits before a configuration use the old
  bases.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog fails a run that hangs.

======================  ================================================================================
run                     purpose
======================  ================================================================================
``workload``            spread hits on warm caches, prints ``FIGURE spread_hits_per_kcycle``, power run
``gathered``            hits to one bank, prints ``FIGURE gathered_hits_per_kcycle``
``misses``              miss storms, merges, out-of-order fills, MSHR and miss-queue exhaustion, fills
                        passing missing hits
``config``              base changes and invalidates between hits and misses in flight, a lane-1 hit
                        beside a lane-0 configuration
``reset``               reset in mid-traffic with requests outstanding, a short pulse, an access in
                        the first cycle after reset
``backpressure``        result port held off, finish FIFOs and slots full
``taper``               zero radius at a hair tip and other bypass cases of the normal
``special``             hits that meet the fill of their line in the lookup pipeline, a full hit queue
                        with hits for the other bank of the row passing, and control points, rays and
                        parameters of every binary32 class and near rounding ties
``random``, seeds 1, 2  random mixes of all of the above
``invalidate``          release 1.3's patched testbench only: one-line invalidates of resident lines, of
                        lines at other indices and in other banks, attribute invalidates in every bank,
                        and opcode 3 with neither bit set, after 160 hits that make lines resident
======================  ================================================================================

The L1 model of the testbench follows the reset rule above. The testbench checks that the ports
stay closed as described under Reset, and that the L1 never holds more than ``FILL_CREDITS`` credits
and holds exactly ``FILL_CREDITS`` at the end of a run.
With the fixed line content an invalidate changes no result, so the ``config`` run checks an
invalidate by its requests: a hit after an invalidate on a line that was valid must send a new
request. A separate latency testbench probes inside the design and measures the three fixed
latencies of the specification.

Release 1.3 keeps the release 1.2 testbench and cases as they are. The testbench, reference model and
case generator of release 1.3 are a patched copy, and the copy's cases are written by the patched
generator. The patched testbench tracks the valid bits per bank, kind and index. Its directed
records check, by the requests that the L1 model sees, that:

* a hit after a one-line invalidate of a resident line sends a new request,
* a resident line at another index sends none,
* a resident segment line at the same index in another bank sends none,
* an attribute invalidate forces a new request in every bank that held the index,
* opcode 3 with neither bit set changes nothing.

The patched random runs send opcode 3 with both bits set and with each alone.
