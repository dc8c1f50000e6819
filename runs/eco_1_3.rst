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

``make -j3 signoff THREADS=4`` ran on a clean checkout of dc13b1c beside the project. The release's
levels rebuilt to the same DEFs (bank 0e69c31d, finish partition ca099b58), the ECO'd bank to
d3fc023e, as in the working checkout. The model checks, floorplan checks, the release's proofs,
``make eco-model`` and both ECO proofs passed. The two partitions' whole runs were then stopped by
the kernel's out-of-memory killer, while a CI trial shared the machine. After the top's [frozen]
change the same folder was brought to c022869, which changes only the top's ECO configuration and
make files, and ``make -j2 signoff-hau_top-eco THREADS=4 SIGNOFF_JOBS=7`` ran the partitions again::

    SIGNOFF PASS hau_bank-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau_finish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed        (placement: frozen.except allows 639 changes)
    PASS  goals        5 of 5 items passed        (nets_rerouted = 3167, with no bound)

The ECO'd bank: setup +1.45 ps, hold +0.67 ps, utilization 61.98%, 89.2 mW, drop 0.79%,
``cells_added`` 1,329, ``cells_removed`` 639, ``cells_resized`` 16, ``cells_moved`` 0; mutants
96.7% and 100%. The finish partition's figures equal release 1.2's. The top's whole run with the
ECO'd bank started after them and had not ended when this record was written; the release bars on
the ECO'd bank were not run.

Own checks
----------

``make eco-checks`` runs the project's checks in a second root of the project whose ``build/`` holds
the ECO'd bank beside release 1.2's finish partition and top, and whose ``rtl/`` is the patched copy.
On the kept layout, in the working checkout::

    pass flat-timing      (setup +3.7 ps SS, hold +5.0 ps FF, both modes)
    pass clock-tree       (insertion 569.6 ps SS and 395.8 ps FF, skew 68.0 ps SS and 52.5 ps FF)
    pass cell-mix         (bank hold cells 1.87%, SLVT 17.6%, utilization 62.0%; whole design 2.11%)
    pass four-state       (RTL and netlists)
    pass scan-shift       (84 chains)
    pass latency          (3, 3 and 2 cycles)
    pass bus-budget       (least margin 37.0 ps)
    pass flow-budget
    FAIL ir-budget        (no run of the top's ECO configuration to read)

On the layout before the port swaps check-flow-budget had failed at ``fill_n_in[172]`` (above).

What failed or went unchecked
-----------------------------

- The top's whole run with the ECO'd bank, the drop budget that reads it, and the release bars on
  the ECO'd bank were not made in this record's time.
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
