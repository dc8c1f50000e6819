Dinajpur-HAU design review
==========================

The plan was reviewed before any design work by readers who had only the requirements and the plan.
Each finding below comes with the case that fails, and all fixes are in the specification. Findings
R13 to R15 were raised against the plan after the first review round. The "covered by" column names
the testbench run, the model or the flow step that shows the fix works, and the outcome column gives
the state of the design as built. Bench runs named as passing pass on the RTL. No recorded run covers
the netlists yet.

Findings E1 to E7 were raised against the release 1.3 change, which makes configuration opcode 3 a
one-line invalidate, before the change was made. Their fixes are in the interface specification,
the change's patch and its sign-off configurations.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 18 14

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - Tags hold ids, not addresses. After an attribute base change from A0 to A1 without an
       invalidate, a hit on strand 5 still hits the line fetched from A0 + 5. Segments fail the same
       way.
     - serious
     - A base write also clears the valid bits of its cache in all four banks, and the tags hold
       ids with a parity bit.
     - bench run ``config``, bank pipeline model
     - The model fails without the clear and passes with it. The bench run passes.
   * - R2
     - H1 misses line X and holds MSHR 0. An invalidate clears the valid bits. H2, after the
       invalidate, misses X, merges into MSHR 0 and completes with the line requested before the
       invalidate. A base change that leaves the queue while a hit is between lookup and request fails
       the same way.
     - serious
     - A configuration leaves the bank queue only when L1, L2 and the miss queue are empty and all
       MSHRs are idle.
     - bank pipeline model, bench run ``config`` (case C2 below)
     - The model fails without the wait and passes with it. The bench run passes.
   * - R3
     - With the miss queue at 3 of 4, hit A misses in cycle t and hit B, already looked up in t + 1,
       also misses and finds no entry. Three of four MSHRs in use and two new lines fail the same
       way.
     - serious
     - A lookup starts only while free miss-queue entries, free MSHRs of each kind and free
       ready-buffer entries each outnumber the lookups in flight.
     - bank pipeline model, bench run ``misses`` (case C1 below)
     - The model fails without the reservation and passes with it. The bench run passes.
   * - R4
     - MSHR 0 has a request for X outstanding when the unit is reset. After reset a miss on Y takes
       MSHR 0, X's fill arrives and is written under Y. The credits that the L1 holds are granted a
       second time.
     - serious
     - The L1 side of the request and fill ports is in the unit's reset domain. The unit grants
       ``FILL_CREDITS`` after it leaves reset. A fill for an idle MSHR is discarded. The interface
       specification and the integration notes state the rule.
     - line protocol model, bench run ``reset`` (case C6 below)
     - The model fails with the L1 outside the reset domain and passes with the rule. The bench
       run passes.
   * - R5
     - A reset piped three stages deep to the partitions only lets the top's credit pulses reach
       ``u_finish`` while it is still in reset, so it starts without credits and the first result
       never leaves. A one-cycle ``rst_n`` leaves the levels without a common reset cycle, and a slot
       release crosses the reset, so two hits share a slot.
     - serious
     - One reset depth to every register of every level, reset stretched to at least the depth plus
       two cycles, and credit counters that load their count at reset.
     - bench run ``reset`` with a short pulse in mid-traffic, assertion that no slot is allocated
       twice
     - The bench run passes. The netlist run is open.
   * - R6
     - A 9 um north strip has 327 horizontal tracks on M4 and M6, but about 620 wires (518 fill and
       about 100 request) cross its middle. 570 north pins over a 10 um channel have at most 364
       places.
     - serious
     - North strip height derived from the wires that cross it, fill and request pins spread along
       the north edge, and the outline derived again (specification, section Floorplan).
     - placement and global route of the top: overflow in the north strip
     - The top is placed. Open until the top is routed.
   * - R7
     - The full-height finish partition cuts the east strip off from all other top area, and the top
       has no horizontal layer over a partition, so clock, reset and scan cannot reach result
       registers there.
     - serious
     - The result buffer and the ``res_*`` port registers move into ``u_finish`` at its east edge.
       The east strip keeps only port buffers.
     - top routing without an open net, sign-off timing of the ``res_*`` ports
     - The result port registers are built in ``u_finish``. Open until the top is routed.
   * - R8
     - The bank was sized at 0.170 um2 per cell and the finish partition at 0.144. At the bank's
       figure the finish partition needs about 21,500 um2 and would sit at 74% in 56 x 333 um.
     - serious
     - Both sized on one figure until trial synthesis, then sized again from the placed areas,
       which widened the finish partition and the die (specification, section Floorplan).
     - trial synthesis cell areas, utilization check at placement
     - Placed utilization is within the targets of both partitions, and is measured again after
       routing.
   * - R9
     - Partition pins lie 100 to 600 um from the corner. A tree that branches near the root leaves
       about 550 ps unshared, about 55 ps of derate skew on top of the 40 + 60 ps split.
     - minor
     - One trunk to the crossing of the row and middle channels, then equal branches, and a skew
       split that keeps a share for variation (specification, section Clocking).
     - skew and flat timing scripts after clock tree synthesis
     - Open until the clock tree is built.
   * - R10
     - Both ready registers are high, a lane-1 hit and a lane-0 configuration are accepted in cycle
       t, and intake order does not say whether the hit uses the old or the new base.
     - minor
     - Intake order is by cycle, then lane 0 before lane 1.
     - bench run ``config``
     - The bench run passes.
   * - R11
     - Radii (0.004, 0.003, 0.001, 0) at u = 1 give w = 0, so 1/w is infinite and N is infinite
       or NaN.
     - minor
     - N = P - C for such radii, and one canonical NaN (interface specification, section Result
       computation).
     - tapered-tip case, bench runs ``taper`` and ``special``
     - The bench runs pass.
   * - R12
     - The result bus is listed as 263 bits against 264 with its valid bit.
     - minor
     - The bus plan counts the valid bit.
     - bus plan table
     - Fixed in the bus plan.
   * - R13
     - A short ``rst_n`` pulse ends before the logic enters reset. The logic, still running, sends a
       request for line X from MSHR 0, and it reaches the L1, which is already out of reset. After the
       logic's reset a miss on Y takes MSHR 0, and X's fill completes Y's hits with the wrong line.
       Credit pulses sent in the same window leave the L1 with more than ``FILL_CREDITS``.
     - serious
     - The ports are gated by the port enable from the first edge after ``rst_n`` falls until the
       logic has left reset. The L1 side ignores requests and ``fill_credit`` while ``rst_n`` is low
       and takes the first edge after ``rst_n`` falls as a reset edge. Fills for idle MSHRs are
       discarded.
     - bench run ``reset`` with a short pulse, line protocol model (case C5 below)
     - The model fails without the port gating and passes with it. The bench run passes.
   * - R14
     - The top's static IR run sees the partitions without their load, so the top grid's drop
       looks far smaller than it is.
     - serious
     - The top's IR run loads each partition instance with that partition's workload power, which is
       what the sign-off command takes for a hardened block from that block's run. The
       specification lists the partition powers once measured.
     - top IR run
     - Open until the top IR run.
   * - R15
     - Partition ports have no budgets, so each partition may spend the whole cycle on its side of a
       crossing and the flat path fails.
     - serious
     - Every partition port is budgeted in the bus plan (section Port budgets), and both
       partitions' constraints carry the budget as input and output delays.
     - partition constraints, flat timing across levels
     - The constraints are in place. Flat timing is open until the top is routed.
   * - E1
     - The release 1.2 cases ``config``, ``lanes``, ``random_1`` and ``random_2`` send opcode 3 with
       invalidate bits set in 1, 4, 3 and 3 lane-0 records. After the change each of them clears a
       line, and the release 1.2 testbench's check that a resident line sends no request fails when
       the cleared line is hit again. ``random_2`` passes only because its cleared strand is not hit
       again.
     - serious
     - None in the design, because this is the specification's change. The release 1.2 testbench
       and cases stay as they are, and the change's testbench, reference model and cases are a patch
       on a copy. The interface specification (section Registers) gives the new meaning of opcode 3
       and says that padding with it now causes refetches.
     - ``make eco-locked-runs``, which runs the 11 release 1.2 runs once on the ECO's netlist, with
       the failures and their cause in the release 1.3 ECO record, and the patched ``config`` and
       random runs
     - No locked run fails: all 11 pass on the patched RTL and on the ECO's synthesized and routed
       netlists, since each padding invalidate clears an index that is empty at that moment, or, in
       ``random_2``, a strand line that is not hit again.
   * - E2
     - The bank pipeline model has one bank and one index per kind, with two ids on index 0. A
       one-line invalidate there is the same transition as opcode 2, so clear-all, the wrong index and
       the wrong bank all pass.
     - serious
     - The model gets two indices per kind, a resident line at the index that is not invalidated
       with an invariant that it stays valid, and a bank-select input. With the one-line rule
       replaced by clear-all it must give a counterexample, which becomes a case of the patched
       testbench.
     - ``make eco-model``, in which the clear-all variant must fail
     - The patched model passes (356,605 states), and its clear-all variant fails two steps in
       (C7).
   * - E3
     - ``make equivalence`` proves the routed database against the frozen RTL, and its second step
       pairs the routed netlist with release 1.2's placed netlist. Neither proves the ECO's netlist,
       and both fail at the valid bits whatever RTL is given.
     - serious
     - A separate proof takes the ECO's routed netlist against the patched RTL, with the ECO's own
       intermediate netlist where the clock gate copies need one. The same proof against the frozen
       RTL must fail at the valid bits alone, and ``make signoff`` does not run it as a passing
       check.
     - ``make eco-equivalence`` and ``make eco-equivalence-frozen``, both in the release 1.3 ECO
       record
     - The proof against the patched RTL passes. The same proof against the frozen RTL ended
       undecided, so ``make eco-equivalence-frozen`` pairs the ECO's netlist with release 1.2's,
       which fails at the valid registers and passes with their data inputs cut.
   * - E4
     - Every stage stamp of the top hashes the partitions' abstract views. The new LEF and Liberty
       of the bank after the ECO would rerun the top from its floorplan and change its placement and
       repair, and the top's [frozen] table would fail.
     - serious
     - The top's ECO starts from release 1.2's routed top database, outside those stamps. It merges
       the GDS again with the bank after the ECO, and the sign-off command extracts and times the top
       again against that bank's views.
     - ``make eco-top``, then the top's ECO sign-off with its [frozen] table
     - The top's ECO timing read +8.6 / +7.0 ps against the ECO'd bank's views, as against release
       1.2's. The top's whole run with the ECO'd bank (release run of 0c989a3) read +9.28 / +6.31 ps
       and passed every check but the two ``tool:`` drop rows.
   * - E5
     - At the top the sign-off command simulates the bank as its RTL, and the levels check needs the
       bank's run to pass on the same GDS and RTL. The top's design file names the frozen RTL, so the
       levels check fails against the bank after the ECO.
     - serious
     - The top's ECO sign-off configuration names a design file with the patched RTL copy and the
       patched testbench. Its bank macro points at the views, GDS and sign-off report of the bank
       after the ECO.
     - the top's ECO sign-off configuration, levels check
     - The levels check passed in the top's ECO whole run (release run of 0c989a3): the runs of
       ``hau_bank-eco`` and ``hau_finish`` say PASS. Its function checks pass on the patched copy.
   * - E6
     - A top [frozen] table that holds the netlist and base layers fails on any top cell that a
       timing repair adds or resizes. Without the top's signal layers in the table, a reroute of the
       top goes unseen.
     - serious
     - The top's [frozen] table holds ports, pins, pin order, outline, netlist, placement, base
       layers, clock tree and the top's signal layers. If the top needs a repair, it is a top ECO
       script, logic replaces netlist and base layers, and the new cells are named under except.
     - the [frozen] table of the top's ECO sign-off configuration
     - The command refuses a [frozen] start equal to the final layout, and the top's ECO DEF equals
       release 1.2's byte for byte. The table keeps ports, netlist, clock tree and logic against
       release 1.2's netlist (4 of 4 in the release run of 0c989a3), and ``make eco-top-frozen``
       holds the layout by the DEFs.
   * - E7
     - The routed bank is filled. Placing the new cells removes fillers, and the final fill adds them
       back, with antenna diodes and hold cells, all counted in ``cells_added``.
     - minor
     - The goals of the bank's ECO configuration are set before its first layout run:
       ``cells_moved`` 0, logic cells added at most the patch cones' synthesized cell count plus a
       stated allowance for repair, with fillers and diodes counted apart, and ``nets_rerouted``
       reported. Fillers removed to place the new cells go under except with the reason.
     - the goals of the bank's ECO sign-off configuration
     - Met in the bank's whole run: ``cells_moved`` 0, ``cells_added`` 1,329 (1,262 cone cells and
       67 repair buffers, no filler counted), ``nets_rerouted`` 3,167.

Model counterexamples
---------------------

The two Murphi models check the miss protocol with all rules of the design on, and ``make model``
turns each rule off in turn and requires a counterexample. Each counterexample is a testbench case.
Cycle n counts from the first record reaching the bank's queue, and "cold" means all valid bits clear.

C1, lookup reservation off (R3)
   Three hits on the same segment line and the same strand, cold, with no fill returned. They start
   lookups in cycles 1, 2 and 3. The first allocates both MSHRs in L2 in cycle 3, the second merges in
   cycle 4 and fills the two-entry miss queue, and the third finds no entry in cycle 5. In the
   ``misses`` run six hits on one cold segment line and one cold strand go to each bank back to back,
   a storm of 64 cold lines spreads over all banks, and fills return 0 to 90 cycles after their
   request. Each hit must complete with its own data.

C2, configuration not waiting (R2)
   A hit misses both lines cold, and an attribute base change follows it. The hit allocates its MSHRs
   in cycle 3, the configuration leaves in cycle 4, and the attribute request is loaded in cycle 5 with
   the new base, so a hit from before the change gets the new base. In the ``config`` run an
   invalidate falls between two misses on one line, and a segment base change between two misses on
   one segment id, with fills returned up to 50 cycles after their request. Configurations of every
   opcode also come among hits in mid-traffic.

C3, base write without valid clear (R1)
   A hit fetches a strand's line, an attribute base change follows, and a later hit on the same strand
   hits the old line. In the ``config`` run base changes of both kinds come with the old lines cached
   and a hit right behind them, which must use the line at the new base.

C4, no bypass in L2
   Two hits on the same lines, the second starting its lookup three cycles after the first, with the
   fill of the first hit's segment line in the bank's fill station while the second hit is in L2. The
   second hit merges into the MSHR that is freed at that edge and never completes. In the ``misses``
   run a second hit on a missing line follows one to six records behind the first, with fills
   returned 0 to 90 cycles after their request. The ``special`` run sends three more hits on a missed
   line after a varying spacing, with fills 8 to 10 cycles after their request, so that some of them
   read the arrays in the cycle before the fill is written.

C5, no port gating (R13)
   Out of reset, ``rst_n`` is low for one cycle. Before the logic enters reset it allocates MSHR 0 for
   line X, and the request reaches the L1. The logic then resets, a miss on line Y takes MSHR 0, and
   the L1 returns X on MSHR 0. In the ``reset`` run a one-cycle pulse comes in mid-traffic with
   requests outstanding. The testbench checks that the ports stay closed as the interface
   specification describes and that the L1 never holds more than ``FILL_CREDITS`` credits. The
   records after the pulse are offered while the ports are closed, so the first goes in on the first
   cycle that the intake is ready again.

C6, L1 outside the reset domain (R4)
   MSHR 0 requests X and the L1 takes it. ``rst_n`` falls and rises, the logic resets, a miss on Y
   takes MSHR 0, and the L1 returns X on it. The L1 also keeps its old credits and is granted
   ``FILL_CREDITS`` more. The testbench's L1 follows the integration rule. In the ``reset`` run it also
   sends junk fills while ``rst_n`` is low and for a few edges after, and one fill to an idle MSHR
   once it holds a credit again, all of which the unit must ignore.


C7, clear-all in place of the one-line invalidate (E2, release 1.3)
   The segment and attribute lines at index 1 are resident and index 0 is cold. Opcode 3 with
   ``inv_seg`` for this bank names index 0. It reaches the queue in cycle 1, leaves the head in cycle
   2 with nothing in flight, and clears index 1 as well, so the resident line is lost. In the
   ``invalidate`` run of the patched testbench a warm-up hit makes a line resident at one index, opcode 3
   names a line at another index of the same bank, and a later hit on the resident line must send no
   request, while a hit on the named line must send one.