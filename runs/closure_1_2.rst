Area recovery of release 1.2
============================

Release 1.1 left the finish partition at 65.035% utilization after routing, against the
specification's 64% (the cell-mix band ends at 65.0%). The eight attempts of that release all
worked on the clock tree, the hold repair and the ties. This record goes through the shares of the
module area report that those attempts did not touch, with the cause, the fix and the figures. The
layouts of 3fac466 are the "before"; the "after" figures come from the main build folder on the
files of 77880fa, which the release run rebuilt byte for byte (``runs/release.rst``),
unless another build is named.

Carried fields
--------------

Synthesis keeps every register's polarity, so that the equivalence and the sign-off rtl check pair
each register with the RTL. The kit's flip-flop (DFFHQNx1, and SDFHx1 once the scan swap replaces
it) has only an inverted output. Each register of a carried field was therefore a flop and an
INVx1 after it, and a delay chain was flop, inverter, flop, inverter. In the synthesized netlist of
3fac466 the six chains of ``hau_finish_delay`` held 6,458 registers and 13,160 cells.

``hau_finish_delay`` now stores the complement in every other register (10f36ae). Register k of a
chain holds ``~in`` for odd k, each register takes the inverted output of the one before it, and
the chain's output is inverted back where its length is odd. A chain needs no inverter between its
registers and one at most at its end. This is a change after the RTL freeze at 58322e1, made for
area. The carried registers have no reset, so no reset value changes.

==============================================  ==========  ==========
synthesis of the finish partition               3fac466     10f36ae
==============================================  ==========  ==========
cells                                           82,659      76,210
inverters (INVx*)                               18,001      11,732
cells of the carried-field chains               13,160      6,708
area reported by synthesis                      14,956 um2  14,666 um2
==============================================  ==========  ==========

The locked testbench passes unchanged (``signoff run --only lock,design,bench,coverage,mutants``
on ``hau_finish``: PASS, mutants 2 of 2 items). The four-state run and the scan shift check pass on
the new netlists without a change: the first checks control outputs, which no chain drives, and
the second traces each chain's inversions from the database.

Hold on the chains, and the clock gate copies
---------------------------------------------

With the inverters gone the layout gained nothing at first. The same flow on the new RTL ended at
18,096 um2 of design area against 18,113, because hold repair padded almost every carried bit:
7,384 hold cells against 4,343. A hop from stage k to stage k+1 now had only a flop's clock to
output between two clocks that part at the root of the tree. Each stage has its own clock gate,
and the tree builder hangs the gate as one sink somewhere below the root and builds a tree of its
own under it. The timing derates (0.95 early, 1.05 late) then act on nearly the whole insertion of
both sides::

    u_pipe.u_carry.step[7] to step[8], FF, hold:
      launch clock  129.4 ps (stage 7 gate under clkbuf_leaf_0_clk)
      capture clock 155.9 ps (stage 8 gate under clkbuf_leaf_2_clk)
      clock reconvergence pessimism -3.3 ps, slack 11.3 ps with a 19.8 ps delay cell

The inverter had been serving as the hold padding of these hops, and with it 1,806 hold cells on
the chains were still needed in 3fac466.

``flow/clone_gates.tcl`` (fb53aee) splits every pipeline stage gate and FIFO entry gate with more
than 48 registers into copies of the same cell, one for each group of nearby registers (recursive
halving along the longer side), before the tree is built. The copies are the tree's sinks, so the
copies for the same bits of two neighbouring stages share the tree down to a leaf and the derates
act only below it. 65 gates became 405. The result port's two gates stay whole: split, its
registers were clocked 20 ps earlier, and the top missed setup by 5.5 ps from ``res_ready`` into
the partition. The gates' enables now reach several copies, and the ECO stage lets repair buffer
them (15 buffers), since held against repair they broke the slew limit at the FIFO copies.

The equivalence job of the previous releases, the RTL against the routed netlist with free
registers, found no partner for the 18,554 registers behind the copies (exit 2 after 14 minutes),
which stopped the first release run of this version. ``make equivalence`` now proves such a level
in two steps: the RTL against the placed netlist, written before the copies exist, and the placed
netlist against the routed one, register by register, the copies taken to power up alike (both
EQUIVALENT with Lean certificates, 24 s). The sign-off command's equiv check passes on the routed
netlist.

Repair buffers
--------------

``make repair-buffers`` (``scripts/repair_buffers.tcl``) lists the layout's repair buffers by the
repair and the stage that made them and by the nets they drive. On 3fac466 nine in ten of the
4,030 general repair buffers (422.9 um2) came from the repairs that timing-driven global placement
runs and keeps, and four groups of nets held most of them:

==================================================  =======  ======  ======  ==============
net group (3fac466)                                 repair   cells   um2     fanout
==================================================  =======  ======  ======  ==============
``scan_en``                                          slew     515     134.3   25,541
FIFO write data into the entries                     wire     824     81.7    3,911
``advance`` (``u_result.buffer_valid_q``)            cap      851     59.6    12,640
FIFO read select (``read_select_q``)                 cap      744     64.3    8,886
==================================================  =======  ======  ======  ==============

``scan_en`` is held by case analysis in both modes, yet each placement pass buffered it with cells
sized for timing (BUFx12f). The ECO stage now takes that tree down on the routed database and lets
repair_design build it once for its slew and capacitance limits (e792bd4): 564 buffers and
inverters out, 724 smaller buffers in, 67 um2 less, with placement, tree and hold repair left as
they were. ``advance`` and the read select need a copy of their register per data slice in the
RTL, or a region for each FIFO, and were not changed in this release (trials on the placed
database saved 14 um2 on ``advance``).

Results
-------

=====================================  ==============  ==============  ==============  ==============
finish partition                       3fac466         new RTL only    77880fa         b25e2b9
=====================================  ==============  ==============  ==============  ==============
standard cell area (module report)     16,067.5 um2    not counted     15,839.0 um2    15,903.5 um2
design area (flow's final report)      18,113 um2      18,096 um2      17,884 um2      17,949 um2
carried fields, routed                 2,647.4 um2     not counted     2,365.3 um2     not counted
hold cells                             4,343, 332 um2  7,384           3,820, 295 um2  3,820, 295 um2
clock tree and gate copies             282 um2         not counted     427 um2         427 um2
general repair buffers                 4,030, 423 um2  4,620           3,792, 311 um2  3,792, 311 um2
utilization (sign-off whole run)       65.035%         65%             64.21%          64.45%
hold cells, share of cell area         2.11%           not counted     1.96%           1.95%
SLVT share of cells                    14.2%           not counted     14.7%           14.7%
=====================================  ==============  ==============  ==============  ==============

The "new RTL only" column is a scratch build of 10f36ae read from its DEF and final report, and
the b25e2b9 column adds the scan enable tree built for slew (below). The outline is unchanged
(28,748 um2). The bank is unchanged and its layout is byte-identical to
3fac466's (final DEF 0e69c31d).

Equivalence with the frozen RTL
-------------------------------

The frozen RTL (58322e1, released as 3fac466) and the new RTL differ in the stored polarity of
3,277 registers. ``make equivalence-frozen`` builds the finish partition of 3fac466 in a worktree,
and proves its routed netlist equal to the current placed netlist with registers paired one to one
and a register allowed to hold its partner's complement::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; polarity: either ...
    verdict EQUIVALENT | registers paired 25558 | through an inversion 3277

With the release's own proof (frozen RTL against its routed netlist) and ``make equivalence`` of
this release (new RTL against its routed netlist, and the placed netlist is the same logic before
the tree), this ties the new RTL to the frozen RTL at the finish partition's ports. A direct
comparison of the two RTLs did not decide: the equivalence tool takes no word-level reference as
the candidate, and with the frozen RTL's reference as golden and the new synthesized netlist as
candidate 4,948 registers found no partner (exit 2). The routed netlist of this release carries
the clock gate copies, which a one-to-one job does not pair, so the placed netlist stands in for it.
``equivalence-frozen-fault`` inverts an output port of the candidate and is refused (exit 1).

Top
---

The top was rebuilt against the new views. Two of its paths needed work:

- ``res_ready`` into the finish partition had a window of 5 ps between setup at SS and hold at FF,
  and the top's hold repair put a buffer there (-15.9 ps setup). The finish partition's ECO now
  repairs its own ``res_ready`` paths against 460 ps in place of 410 and keeps 20 ps of hold over
  the margin on them, and the top needs no delay cell at that pin.
- ``intake0_valid`` into ``u_intake.occupancy[1]`` ended at -3.7 ps in flat timing, through a hold
  cell in LVT at the D pin. The top's ECO now swaps hold cells on short setup paths to SLVT where
  hold keeps its margin (48 cells).

In the first release run (77880fa) the top met setup (+6.24 ps) and hold (+5.08 ps) and failed
electrical: the scan enable reached 40 flops of ``u_intake.entry_data`` with a slew of 327.3 ps at
SS against 320 ps, where the flow's reports met the limit. A slew margin of 10% for the repair in
the top's ECO stage changed nothing, since the stage's estimate saw no miss.

Scan enable slew
----------------

``scan_en`` is held by case analysis in both modes, and the timer propagates no transition from a
pin held constant. On the top's clock tree database, ``slew_max`` read 0 at all 1,344 scan enable
pins of ``u_intake`` with the case analysis and 79.3 ps without it, so no repair of the flow ever
saw a slew on that tree. The ECO stage now lifts the case analysis for its slew repairs and sets
it again for the timing repairs (d532a17). In the top this added three buffers. In the finish
partition, whose scan enable tree the ECO rebuilds, the tree is now built for slew as well as
capacitance: 866 buffers in 42 nets in place of 724, which takes its utilization from 64.21% to
64.45% in the whole runs, within the band's 64.5%. The bank's layout is unchanged. In the release
run of b25e2b9 the top passes the electrical check in both modes.

Flow budgets
------------

``make check-flow-budget`` (d1d96b5) derived each of the top's flow budgets from the bus budget
check's SS report, 440 ps plus the partition's side of the hop's worst path, and failed when a
figure was more than 10 ps off. On the report of 3fac466 five figures were 12 to 51 ps off. Derived
anew twice, four figures moved again by 11 to 38 ps and then four others by 17 to 85 ps, because
the worst path of a hop whose figure does not bind moves to another bit at each build of the top.
77880fa kept the second figures, and the check failed.

All paths through a partition pin share the top's part, so the figure that keeps that part within
430 ps is one per pin, 440 ps plus the partition's side at that pin. Taken pin by pin in flat
timing, the sides of 1,946 pins still moved between two builds of the top, by up to 21 ps at 41 of
them, with the top's load and slew at the bank's boundary cells. The sides are therefore taken
from the bank's own routed database and constraints (``scripts/partition_sides.tcl``, 979 ports
in about 6 s), and ``make flow-budgets`` writes one figure a pin into the top's settings (b25e2b9):
1,950 pins in 15 groups, 496 to 628 ps. They follow the bank's layout alone, and the check passes
with every figure on its derivation. Its fault target raises one pin by 20 ps and is caught. With
these figures and the scan enable repair, the top's hold cells fell from 6.88% to 5.86% of its
cell area, the bus budgets' least margin rose from 9.3 ps to 37.6 ps, and the top's whole run of
the release read setup +9.28 ps and hold +6.31 ps (77880fa: +6.24 and +5.08).

What failed or went unchecked
-----------------------------

- The first candidate, 77880fa, failed the top's electrical check on the scan enable's slew
  (above); b25e2b9 passes it.
- ``advance`` and the FIFO read select keep their repair trees (123.9 um2 on 3fac466).
- The finish partition's utilization, 64.45%, is 0.05 points under the band's upper end, after
  the scan enable tree was built for slew.
- The direct RTL-to-RTL equivalence did not decide, as above.
- The "new RTL only" build was not run through the sign-off command.
