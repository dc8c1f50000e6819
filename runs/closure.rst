Closure of the first full pass
==============================

Whole runs on the layouts of a4b6666 (the bank's DEF unchanged since 85d348e):
``SIGNOFF PASS hau_bank`` (28 passed), ``SIGNOFF PASS hau_finish`` (28 passed) and
``SIGNOFF OPEN hau_top`` (28 passed, ir open on the two ``tool:`` rows below). ``make checks`` on
the same layouts passes flat timing, clock tree, four-state, scan shift, latencies and the drop
budget, and fails the finish partition's utilization and the bus budgets.

The first full pass left ``SIGNOFF PASS hau_bank``, ``SIGNOFF OPEN hau_finish`` (static drop) and
``SIGNOFF FAIL hau_top`` (static drop; levels open on the finish partition), with misses in the
project's own checks. This record takes them by class, with the reports that showed each miss, what
we found, what changed and the figures before and after. Commits are named where the change
landed; the figures after each change name the run that made them.

Static drop, finish partition
-----------------------------

The whole run of the finish partition on 85d348e read::

    OPEN  ir           1 of 2 items passed, 950 s
            fail drop/VDD: 1.0674 % (at most 1), 7.47 mV at clkbuf_7_17__f_clk (25.974, 75.87)

The rows beside the register file stacks start at the east edge of the stacks' 2 um halo
(x = 25.43 um), where the core's M5 straps, every 5.4 um from x = 1.33 um, leave the nearest
pair at x = 28.33 um. The buffer sits on the first site of its row, so its current runs 2.9 um
along the 18 nm M1 and M2 rails before it meets a via stack. The voltage file shows the drop
falling by 3.6 mV over those 2.9 um of rail, and the other hot spots (3 to 5 mV) are row ends of
the same kind.

The fix puts an M5 pair of the core grid on the first site east of each register file column, for
the core's height (``row_end_strap_macros`` in the finish partition's settings, read by the
partitions' grid script). The grid of the bank is unchanged. ``signoff run --only ir`` on the
rebuilt layout read 0.51% on VDD (3.60 mV, now at a register file) and 0.60% on VSS.

=========================  ===============  ===============
run                        VDD              VSS
=========================  ===============  ===============
whole run, 85d348e         1.07% (7.47 mV)  0.96%
``--only ir``, row straps  0.51% (3.60 mV)  0.60% (4.23 mV)
whole run, a4b6666         0.53%            0.68% (4.73 mV)
=========================  ===============  ===============

Static drop, top
----------------

The whole run of the top on 236257f read 3.81% on VDD (26.7 mV at the node of ``u_bank2``) and
3.87% on VSS, against 2.0%. We traced where the 26.7 mV builds up from the run's own current file
(``scripts/ir_path.py``, which gives each resistor of the file its drop from the run's sheet
resistances and the straps' widths, and follows the path of least summed drop from the node to a
feed point). Its sum, 24.4 mV, comes within 9% of the run's figure, the rest being our estimate of
the via arrays.

========================================  ========
part of the path, VDD, ``u_bank2``        mV
========================================  ========
M9 from the bump, and V8                  0.05
M8, 15 um along the strap to the bump     10.34
V7 and M7                                 3.24
V6, M7 to the partition's M6 pin          0.62
M6 pin, 2.9 um to the partition's centre  10.08
sum                                       24.35
========================================  ========

The current file shows how the run loads a hardened partition. Each of the bank's 29 M6 pin
stripes carries 4.2 mA into one node at x = 124.494 um, the bank's centre, and the stripe beside it
carries current only towards that node: 0.5 mA from the next M7 strap 10.8 um west and 2.6 mA over
the last 2.9 um. In the partition the same current is drawn through the V5 vias of its own grid all
along each stripe, where its cells are. The two largest parts of the drop, the last 2.9 um of M6
pin and the 15 um of M8 that carry the whole column's current to the nearest bump column, exist
only because the whole partition is drawn at one column. The top's own cells read 1.26% (8.8 mV)
in the same run. We did not change the top's grid for this: a denser M7 would cut the M6 part only
in this model, and the straps above M7 are at their widest already. The whole run on a4b6666 reads
the same 3.81% and 3.87% (the top's grid is unchanged), with 25.5 mV of the VSS path to
``u_bank2``'s centre on the M6 pin (15.9 mV) and M8 (9.0 mV), and the top's own cells at 1.25% and
1.15%. The stand-in check reads 2.03% on VDD and 1.94% on VSS.

The rows ``hau_top:ir:drop/VDD`` and ``hau_top:ir:drop/VSS`` therefore start with ``tool:`` and
give this evidence. The project's own check stands in (``make check-ir-budget``): per rail, the
worst drop at the top's own cells in the top's run plus the worst drop of each partition in its own
run, at most 3%. It fails where the top's run put no power on a partition, which its fault target
plants. ``make signoff`` now runs the two partitions before the top and stops before the top's run
if either report is missing.

Hold and the reference of the port budgets
------------------------------------------

The sign-off command and the flow count the port budgets from a reference pin, the register nearest
the mean clock arrival (``at_mean_arrival``). The flow times both corners in one session and so
takes one pin for both, while the command, one corner at a time, takes the pin nearest each
corner's own mean. On the first rebuild of the finish partition (row straps, 31ee5da plus the
changes of this record) the command's whole run read::

    FAIL  slack        32 of 36 items passed
            fail hold/func/SS: -0.003331 ns (at least 0), bres3_in[232] to
            bank_fifo[3].u_fifo.input_record_q[232]$_DFF_P_/D

where the flow had timed the same path at +5.1 ps. The routed repair now moves the minimum delays
of a level's ports by ``port_hold_extra`` (4 ps at both levels) while it repairs hold, so that port
paths keep that much more in hand than the level's own paths. A first version raised the hold
margin of every end instead and added 1,686 hold cells to the finish partition; the port version
added 62.

Flat timing took the top's constraints over both levels' netlists, where the mean clock arrival
takes in the partitions' registers too. The top's own registers are clocked later than those of
the partitions (mid arrivals at FF: top 358.8 ps, banks 344.3 to 352.9 ps, finish partition 350.4
ps; at SS 529.8 ps against 508.6 to 515.1 ps), so the reference there was 9.3 ps earlier at FF than
in the top's own timing and in the integration notes, which count the port budgets from the mean at
the top's own registers. The flat timing script now reads the constraints a second time with the
top's register nearest that mean as the reference, and its report names the pin.

``res_ready`` binds both ways. It enters the finish partition through one buffer of the east strip
and fans out there to the enables of the result registers, so its setup at SS and its hold at FF
leave a window of a few picoseconds:

===========================================  ===========  ===========  ===========
``res_ready`` into the finish partition      top's run,   flat, setup  flat, hold
                                             setup        SS           FF
===========================================  ===========  ===========  ===========
390 ps outside the partition, BUFx6f         -6.4         n/r          n/r
410 ps, BUFx6f, reference over both levels   +7.1         +8.4         -11.2
410 ps, BUFx6f, the top's own reference      +7.1         +3.2         -0.6
410 ps, BUFx4                                n/r          -1.3         +4.3
410 ps, BUFx5                                n/r          +2.8         +2.3
410 ps, BUFx16f (a4b6666)                    +2.8         +3.9         +1.9
===========================================  ===========  ===========  ===========

The finish partition's res_ready budget went from 390 to 410 ps, which leaves 250 ps inside it,
above the bus plan's 230 ps for a receiver. The routed repair at the top now sizes the buffer that
drives a partition pin short of hold for the largest of the lesser of its setup and hold slacks.
Scored against the two margins (5 and 3 ps) it first took a BUFx4 and left flat setup at SS under
zero. The top's run figure in the last row is its worst setup slack, at res_ready.

Hold cells at the top
---------------------

The top's hold cells were 8.04% of its own cell area on 236257f (limit under 7%), and 9.61% on
the first rebuild with the new finish partition. Most sat on the input port paths of the intake
and fill registers (2,260 of 4,207), one or two a bit, and 332 before the result outputs. An input
port's data is launched at the early arrival of the reference register and captured at the late
arrival of the port register. With the 5% derates on about 360 ps of tree at FF that gap is about
36 ps for a register clocked at the mean, and no common path is credited between the reference pin
and the register, so every bit needs about 40 ps of delay before its register. The tree stage had
repaired hold on estimated wires and the partitions' placed views, and padded many of these paths
well past their margin (the intake path of bit 7 kept 20.2 ps with its HB4 on 236257f).

Attempts:

- The registers behind input ports were moved up the tree (a copy of each of their leaf buffers,
  fed one to three levels higher, as far as their worst hold slack asked). Over 2,000 of the top's
  3,385 registers are port registers, so the mean moved with them and the gap shrank by only about
  a third of the move. The hold cells grew from 293 to 348 um2 in a scratch build of the top, and
  the registers' outgoing paths took more. Not adopted.
- Hold cells that drive an output port alone were taken out where the port kept the hold margin
  without them. On the layouts of 31ee5da only 1 of the 220 before ``res_data`` qualified. Not
  adopted.
- The top's tree stage no longer repairs hold, which is left to the repairs on global routes and
  extracted wires (a4b6666). The same placement then ends with 2,536 hold cells, 222.2 um2 and
  6.64% of the top's cell area. Adopted.

======================================  ===========  =========  ===========
top                                     hold cells   area, um2  share
======================================  ===========  =========  ===========
236257f                                 3,383        271.9      8.04%
5969002 (new finish views)              4,207        333.7      9.61%
a4b6666 (hold from global routing on)   2,536        222.2      6.64%
======================================  ===========  =========  ===========

Over the whole design (four banks, the finish partition and the top) the hold cells are
1,322.8 um2 of 58,677.6 um2 of cells, 2.25% (``make checks``, check-cell-mix).

Utilization of the finish partition
-----------------------------------

The finish partition reached 65.8% after routing on 85d348e (64% within a point) from 62.9% at
placement. By cell kind, from the placed to the routed database: clock buffers 0 to 284 um2, hold
cells 0 to 493 um2, other repairs about the same. Most hold cells (2,207 of 6,688) sit between one
pipeline stage and the next: consecutive stages have clock gates of their own, the tree builder
places the gates on branches that part at the root, and the 5% derates on the gated sub-trees open
a gap of up to 33 ps between two neighbouring stages.

Attempts, each at the clock tree stage of the same placed database (hold cells and clock buffers
from that stage):

=================================  =============  ===========
tree setting                       clock buffers  hold cells
=================================  =============  ===========
as built, skew bound 40 ps         277.4 um2      333.2 um2
skew bound 20 ps                   317.7 um2      361.5 um2
no hold repair before routing      n/a            372.1 um2 after the routed repair
=================================  =============  ===========

Neither helped. The rebuilt partition reached 65.1%, with 360.2 um2 of hold cells (the row straps
and the 410 ps budget gave a new tree).

Mutant survivors
----------------

Every survivor of the last whole runs is analysed in ``runs/mutants.rst``: none of the seven can be
told apart from the frozen RTL at the top's ports, and each has its written argument there.

CI time
-------

The CI run of 2c684b6 took 1,544 s (``make ci``: function checks at ``-j3``, then the flow of all levels to
their views at ``-j3`` with four threads each). The checks are unchanged.
