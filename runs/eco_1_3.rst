Release 1.3: the one-line invalidate as an ECO
==============================================

Release 1.3 is release 1.2 with configuration opcode 3 changed from "no effect" to "invalidate one
line" (interface specification, section One-line invalidate). The change is an ECO on release 1.2's
routed bank. The frozen RTL, testbench, cases and scripts stay as they are, so make still builds
release 1.2's databases, and every change to the RTL, the reference model, the case generator, the
testbench and the Murphi model is a patch in ``eco/`` that make applies to a copy in ``build/eco/src``.
The finish partition and the top's own layout are release 1.2's.

The patch
---------

``eco/rtl.patch`` changes two files of the bank. ``rtl/hau_bank.sv`` decodes opcode 3 into a
segment clear, when ``base[1:0]`` equals the bank's ``bank_id``, and an attribute clear, with the
indices ``base[9:2]`` and ``base[5:0]``. ``rtl/hau_bank_cache.sv`` gives each valid register the
clear of its own index, after the fill's set, so a register's new next state is its old next state
and not the clear of its index. Synthesis of the patched copy, with the release's script and
settings, gives 50,113 cells against 49,916 and 16,887 um2 against 16,835 um2.

``eco/cones.py`` takes the fan-in cones of the 320 valid registers from the patched netlist, back to
registers and macros: 1,262 cells, reading 420 register pins. The same registers' cones in release
1.2's synthesized netlist have 847 cells, so most of each cone is written anew by synthesis and
only the cones as a whole are taken over.

The ECO on the bank
-------------------

``eco/bank.tcl`` (``make eco-bank``) reads release 1.2's routed bank as make rebuilds it, finds each
register pin that the cones read by its instance name, creates the 1,262 cells, moves each valid
register's data input onto its new cone and sweeps what no longer reaches a load. It removed 639
cells of the old cones (304 AO32x1, 303 INVx1, 16 OR3x1, 16 AOI21x1). The new cells are placed with
every start cell locked, routed incrementally and filled. ``eco/bank_timing.tcl`` then repairs the
new cones alone on extracted wires and mends the ports that lost slack. Both stages take under a
minute of routing each.

The first layouts decided the placement and the repair:

- Each new cell placed at the mean of the cells it connects to, then legalized, heaped the cones
  between the two groups of valid registers. Incremental global routing was left with 13,685 tracks
  of overflow (230% of capacity near (52.4, 60.4) um) and the router stopped with 43,826
  violations. With the same start places and the placer spreading the new cells
  (``global_placement -incremental -skip_initial_place -routability_driven`` with the start cells
  locked), 67 tracks were left on 4 gcell edges, all with free tracks, and no start cell moved. A
  trial with the new cells left unplaced for the placer left 99.
- Repair on placement estimates inside the patch stage was taken back by the repair, since it cost
  hold slack, and the routed layout read -122.0 ps at SS (TNS -17,437 ps). The worst path ran from
  ``u_hit_queue.head_config_q`` through the cone's decode to ``u_cache.attribute_valid_q[35]``, with
  x1 cells driving 16 loads at 297 ps of slew. On extracted wires with only the new cells and their
  nets free, ``repair_design -slew_margin 50`` took the worst slack to -66.9 ps and the setup repair
  to +4.1 ps with 18 threshold swaps (+5.4 ps with sizes and buffers only and 14 hold cells).
- With that repair the bank's flow report read +5.2 ps setup and +4.9 ps hold, and a first whole run
  of the ECO'd bank, stopped after 18 checks, missed setup by 1.8 ps at ``hit_w_in[36]`` into
  ``u_hit_station.payload_q[36]``. Release 1.2's worst was +1.96 ps. The ECO's routes had pushed
  some of the release's port wires aside: the receiving side of ``fill_n_in[172]`` had grown by
  10.8 ps, over the 10 ps that check-flow-budget allows. The timing stage now swaps cells of the same
  footprint on the worst path of each port whose setup slack fell by over 3 ps, or over 1 ps where
  it was under 20 ps, until the port is back near its start (16 buffers swapped to SLVT).
  Swapped for the most slack instead, ``fill_n_in[172]`` had come out 17.9 ps faster than at the
  start, which the flow budgets hold against in the other direction. ``signoff run --only slack`` on
  that layout then passed: +1.45 ps setup, +0.67 ps hold.

=================================  ============  ============  ===================================
bank                               setup (ps)    hold (ps)     run
=================================  ============  ============  ===================================
release 1.2, flow's final report   +4.6          +5.1          ``build/hau_bank/final.wns.txt``
ECO, patch stage (extracted)       -126.6        +4.9          ``make eco-bank``, f348398
ECO, after the timing stage        +5.0          +4.8          ``make eco-final``, f348398
release 1.2, sign-off              +1.96         +0.67         whole run of b25e2b9
ECO, sign-off slack check          +1.45         +0.67         ``--only slack``, f348398 layout
=================================  ============  ============  ===================================

``make eco-cells`` counts the changes against the start's DEF: 1,329 logic cells added (1,262 of the
cones, 67 repair buffers, no hold cell and no antenna diode), 639 removed, 16 start cells swapped in
place, and 1,467 fillers added where 3,799 were taken out. The sign-off command's ``cells_added``
counts no filler.

The goals of the bank's ECO configuration were set before the layout run that is kept, but after the
first layout attempts above: ``cells_moved`` 0, ``cells_added`` at most 6,564 (1,262 cone cells, 202
for repair, and 5,000 fillers and 100 antenna diodes counted apart, as written in the
configuration), utilization 61% to 63%, and ``nets_rerouted`` reported. The repair allowance is 16%
of the cone, the share that the release's repairs added to the bank's synthesized cells in
buffers, hold cells and rebuilt logic (7,998 of 49,916).

The top
-------

The top's stage stamps hash the partitions' views, so the ECO'd bank would rerun the top from its
floorplan. ``eco/top_timing.tcl`` (``make eco-top``) reads release 1.2's routed top instead, writes it
out unchanged as the ECO's own database, extracts its wires and times it against the ECO'd bank's
views, and the GDS is merged again with the ECO'd bank. The flow's report read +8.6 ps setup and
+7.0 ps hold, as with release 1.2's views, so the top needed no repair.

The ECO's DEF of the top equals release 1.2's byte for byte (SHA-256 beginning 0a1da378), and the
sign-off command refuses a [frozen] start that equals the final layout (``error run: frozen.start
is the final layout itself``, in the CI trial of dc13b1c). The top's [frozen] table therefore takes
release 1.2's routed netlist as its start and keeps ports, netlist, clock tree and logic (4 of 4
passed, ``--only frozen``), and ``make eco-top-frozen`` holds pins, pin order, outline, placement,
base layers and signal layers by comparing the two DEFs. Its fault target moves one component in a
copy and is caught.

Equivalence
-----------

``make eco-equivalence`` proves the ECO's routed netlist equal to the patched RTL (mode replace,
``Verdict: EQUIVALENT (exit 0)``). The bank's routed netlist holds no copy of a clock gate, so no
intermediate netlist was needed.

The same proof against the frozen RTL (``make eco-equivalence-frozen-rtl``) ran once and ended
undecided after about 16 minutes: ``Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the
registers was found``. It shows no failure, so a second proof stands for the check that the ECO
changed the valid registers alone. ``make eco-equivalence-frozen`` pairs the ECO's routed netlist
register by register with release 1.2's routed netlist, which ``make equivalence`` proves equal to
the frozen RTL::

    whole: exit 1, Verdict: NOT-EQUIVALENT (exit 1)
    cut: exit 0, Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    16 differences (the report lists the first of them), all at u_cache.segment_valid_q* u_cache.attribute_valid_q*

With the 320 valid registers' data inputs cut loose in both netlists the proof passes, so the two
differ at those registers' next state and nowhere else. ``make eco-equivalence-frozen-fault`` puts
release 1.2's netlist in place of the ECO's, and the check fails as it must.

Function
--------

The patched copy's sign-off function checks pass at the bank and at the top: 12 bench runs each,
100% of lines (518) and branches (233), mutants 96.7% of all and 100% of control at the bank
(survivor: the reset of ``credit_q`` in the hit queue, outside the new logic), 100% and 85% at the
top. ``make eco-mutants-new`` plants seven faults of the new logic, and the patched bench catches
each:

===============================================  =========================================
fault                                            caught by
===============================================  =========================================
segment clear of every line                      invalidate, lanes, random_1
attribute clear of every line                    config, invalidate, lanes, random_2
attribute clear in the addressed bank only       invalidate, random_2
segment clear in every bank                      invalidate
segment clear in the wrong bank (bit 0 flipped)  invalidate, random_1, random_2
segment index from ``base[7:0]``                 invalidate, random_1, random_2
attribute index from ``base[7:2]``               invalidate, lanes, random_2
===============================================  =========================================

E1: the 11 runs of the locked testbench and cases (``make eco-locked-runs``) all pass on the
patched RTL, on the ECO's synthesized netlist and on its routed netlist
(``NETLIST=build/hau_bank_eco/final.v``). The ``config``, ``lanes``, ``random_1`` and ``random_2``
cases do send opcode 3 with invalidate bits set as padding (1, 4, 3 and 3 lane-0 records), but each
index they clear is empty in that bank at that moment, except one strand line in ``random_2``, which
is not hit again. Replayed through the patched model, the locked cases ask for no extra request.
The review's expectation that three of them fail did not hold.

E2: ``make eco-model`` runs the patched pipeline model (356,605 states, 173 s on 4 threads, no error)
and its clear-all variant, which breaks the invariant that a resident line stays valid two steps in
(C7 in the design review).

Release run
-----------

Release 1.3 is commit 0c989a3. ``make -j3 signoff THREADS=4`` ran on a clean checkout of that commit
beside the project, so that the sign-off command compared the lock (``PASS lock 2 of 2`` in every
run), with ``build/`` an empty folder: 6,047 s, exit 0. Its first attempt stopped at once because
the machine lacked Debian's rumur, which ``make eco-model`` needs (the README lists it); the second,
after ``apt-get install rumur``, ran from the start in the same empty folder. The release's levels
rebuilt to the DEFs of release 1.2 (bank 0e69c31d, finish partition ca099b58, top 0a1da378), the
ECO'd bank to d3fc023e, and the top's ECO database equals release 1.2's top. The model checks,
floorplan checks, the release's proofs, ``make eco-model``, both ECO proofs and
``make eco-top-frozen`` passed, then the three whole runs and ``make eco-checks``. The sign-off
command's verdicts, from ``build/signoff/*/report.json`` and the run's log::

    SIGNOFF PASS hau_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau_finish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hau_top-eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

    hau_bank-eco  PASS  frozen  7 of 7 items passed   (placement: frozen.except allows 639 changes)
    hau_bank-eco  PASS  goals   5 of 5 items passed   (nets_rerouted = 3167, with no bound)
    hau_top-eco   PASS  frozen  4 of 4 items passed   (ports, netlist, clock_tree, logic: 0 changes each)
    hau_top-eco   PASS  levels  2 of 2 items passed   (build/signoff/hau_bank-eco/report.json says PASS,
                                                       build/signoff/hau_finish/report.json says PASS)
    hau_top-eco   PASS  goals   3 of 3 items passed   (667 and 167 hits per kcycle, die 1.8814e+05 um2)
    hau_top-eco   OPEN  ir      0 of 2 items passed
        fail drop/VDD: 3.8106 % (at most 2), 26.7 mV at u_bank2 (124.494, 79.497) [open: tool: ...]
        fail drop/VSS: 3.8709 % (at most 2), 27.1 mV at u_bank2 (124.494, 79.113) [open: tool: ...]

The top's two pending rows, written as ``hau_top*:ir:drop/VDD`` and ``/VSS``, took in the run of
``hau_top-eco``: the drop items read ``open``, with the rows' reasons, and not ``fail``. They were
tried again in this run and read as in every run of the top since a4b6666.

=====================  ============  ============  =============  ========  ==========  ========
level                  setup (ps)    hold (ps)     cell area um2  power mW  mutants     coverage
=====================  ============  ============  =============  ========  ==========  ========
``hau_bank-eco``       +1.45         +0.67         9,876.3        89.2      96.7 / 100  100%
``hau_finish``         +8.65         +2.45         15,904         133.8     90 / 100    100%
``hau_top-eco``        +9.28         +6.31         3,236.7        506.65    100 / 85    100%
=====================  ============  ============  =============  ========  ==========  ========

The ECO'd bank's ``cells_added`` is 1,329, ``cells_removed`` 639, ``cells_resized`` 16 and
``cells_moved`` 0, with utilization 61.98% and drop 0.79%. The top's figures equal release 1.2's:
its own layout is release 1.2's, and its whole power counts each bank with the ECO'd bank's 89.22 mW.
The figures are in ``runs/signoff.csv`` (``--record``).

The release bars ran on the same checkout and layouts, beside the top's whole run:
``signoff run signoff/hau_bank-eco.toml --release -j 6 --out build/signoff/release-hau_bank-eco``::

    PASS  frozen       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS hau_bank-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The CI run of 0c989a3, on landing, took 3,692 s and passed.

An earlier clean checkout of dc13b1c, brought to c022869 after the top's [frozen] change, gave the
same verdicts and figures at ``hau_bank-eco`` and ``hau_finish`` (its first partition runs were
stopped by the kernel's out-of-memory killer while a CI trial shared the machine); its top run was
stopped with the session and gave no verdict. The rows of c022869 in the run table are that run.

Own checks
----------

``make eco-checks`` runs the project's checks in a second root of the project whose ``build/`` holds
the ECO'd bank beside release 1.2's finish partition and top, and whose ``rtl/`` is the patched copy.
Its ``build/signoff`` links the whole runs of ``hau_bank-eco``, ``hau_finish`` and ``hau_top-eco``.
In the release run of 0c989a3::

    pass flat-timing      (setup +3.7 ps SS, hold +5.0 ps FF, both modes)
    pass clock-tree       (insertion 569.6 ps SS and 395.8 ps FF, skew 68.0 ps SS and 52.5 ps FF)
    pass cell-mix         (bank hold cells 1.87%, SLVT 17.6%, utilization 62.0%; whole design 2.11%)
    pass four-state       (RTL and netlists)
    pass scan-shift       (84 chains)
    pass latency          (3, 3 and 2 cycles)
    pass bus-budget       (least margin 37.0 ps)
    pass flow-budget
    pass ir-budget        (VDD 2.03%, VSS 1.95%, at most 3.0%: the top's own cells, and the ECO'd
                           bank's worst drop from its whole run)

On the layout before the port swaps check-flow-budget had failed at ``fill_n_in[172]`` (above).

What failed or went unchecked
-----------------------------

- The top's static drop in the sign-off command's run: 3.81% on VDD and 3.87% on VSS against
  2.0%, open on the two ``tool:`` rows (README, Open). The drop budget stands in.
- The sign-off command's [frozen] table of the top judges the netlist kinds only; the layout kinds
  rest on ``make eco-top-frozen``.

- The proof of the ECO's netlist against the frozen RTL in mode replace ended undecided; the
  paired proof against release 1.2's netlist stands for it.
- The locked runs did not fail as the review expected (E1, above).
- The pipeline model leaves out opcodes 0 to 2, opcode 3 with neither bit, an invalidate of the
  resident line's own index and the decode of the record's bits (plan, section Verification).
- The bench's check that a hit after an invalidate sends a new request accepts any request after
  the invalidate was accepted, so a request already in flight can satisfy it. The ``invalidate`` run
  sends 160 hits before its first invalidate to keep that case out.
