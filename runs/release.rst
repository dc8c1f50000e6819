Release 1.2
===========

Release 1.2 is commit b25e2b9. ``make -j3 signoff THREADS=4`` ran on a clean checkout of it in a
folder beside the project, so that the lock check compared the locked limits and testbench. The
build, the equivalence checks and both partitions' whole runs passed. The top's whole run was
stopped by the kernel's out-of-memory killer after 1,523 s (its checks up to power had passed),
while a CI trial and a release-bar run shared the machine. The same command
(``signoff run signoff/hau_top.toml -j 4 --record``) then ran again on the same folder in 7,571 s,
and ``make THREADS=4 checks`` after it.

Verdicts
--------

::

    SIGNOFF PASS hau_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau_finish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hau_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 3.8091 % (at most 2), 26.7 mV at u_bank2 (124.494, 79.497) [open: tool: ...]
            fail drop/VSS: 3.8694 % (at most 2), 27.1 mV at u_bank2 (124.494, 79.113) [open: tool: ...]

Figures of the whole runs: bank setup +1.96 ps, hold +0.67 ps, 89.2 mW, drop 0.79%; finish
partition setup +8.65 ps, hold +2.45 ps, 133.8 mW, drop 0.56%, utilization 64.45%; top setup
+9.28 ps, hold +6.31 ps, 506.5 mW, cell area 3,236.7 um2. The top's
static drop rows were tried again and read as in release 1.1.

With the release bars, ``signoff run signoff/LEVEL.toml --release -j 6 --out
build/signoff/release-LEVEL`` on the same checkout of b25e2b9 and its layouts, the two runs side by
side in a later session (bank 4,059 s, finish partition 4,472 s)::

    SIGNOFF PASS hau_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hau_finish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed   (bank 96.7% all, 100% control; finish 90% all, 100% control)
    PASS  slack        36 of 36 items passed (bank +1.96 / +0.67 ps; finish +8.65 / +2.45 ps)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          (bank 6 of 6, finish 7 of 7 items passed)

Both reports list no check as not run, and their figures equal those of the whole runs above
(finish utilization 64.446%, 133.8 mW, drop 0.556%). A first attempt at the finish partition's
release-bar run, in the session of the release, had passed 20 checks when the session ended; the
bank's was stopped after 20 checks to free the machine for the top's whole run.

The top was not run with the release bars, which allow nothing open.

Equivalence and own checks
--------------------------

In the same run, before the sign-off runs::

    eqcheck hau_bank: equivalent
    eqcheck hau_finish: equivalent, the RTL to the placed netlist and that to the routed netlist
    eqcheck hau_top: equivalent
    verdict EQUIVALENT | registers paired 25558 | through an inversion 3277   (equivalence-frozen)

``make checks`` in the same folder::

    pass flat-timing      (setup +3.7 ps SS, hold +5.0 ps FF, both modes)
    pass clock-tree       (insertion 569.1 ps SS, skew 67.9 ps SS and 52.2 ps FF)
    pass cell-mix         (finish utilization 64.4%; hold cells 1.89%, 1.95%, 5.86%, 2.12% over the design)
    pass four-state
    pass scan-shift
    pass latency
    pass bus-budget       (every part within its budget, least margin 37.6 ps)
    pass flow-budget      (1,950 pins, every figure on its derivation)
    pass ir-budget        (2.03% VDD, 1.95% VSS, at most 3%)

``make checks`` took 402 s and exited 0.

The same layouts
----------------

Each level's final DEF from the release folder has the same bytes as the layouts that the main
checkout built and judged (SHA-256 beginning 0e69c31d for the bank, unchanged since 85d348e,
ca099b58 for the finish partition and 0a1da378 for the top). The four bank instances are placed
as in release 1.0, from the one master.

The first candidate
-------------------

Release 1.2 was first cut at 77880fa. Its release run took 5,827 s and exited 2 at the top's
whole run, which failed electrical on the scan enable (40 pins of ``u_intake.entry_data`` at
327.3 ps against 320 ps at SS), and its flow budgets failed check-flow-budget. The bank and the
finish partition passed, also with the release bars (finish setup +8.36 ps, hold +2.14 ps,
utilization 64.21%). An earlier release run, on 0cdbc9c, stopped after 1,049 s at the finish
partition's equivalence, whose routed netlist holds copies of clock gates that the RTL job could
not pair (exit 2); 77880fa proves such a netlist through its placed netlist. The causes and fixes
are in ``runs/closure_1_2.rst``.

Release 1.1
===========

Release 1.1 is commit 3fac466. ``make -j3 signoff THREADS=4`` ran on a clean checkout of it in a
folder beside the project, so that the lock check compared the locked limits and testbench. It
took 6,984 s and exited 2, on the one own check that fails.

Verdicts
--------

::

    SIGNOFF PASS hau_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau_finish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hau_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 3.8093 % (at most 2), 26.7 mV at u_bank2 (124.494, 79.497) [open: tool: ...]
            fail drop/VSS: 3.8696 % (at most 2), 27.1 mV at u_bank2 (124.494, 79.113) [open: tool: ...]

Figures of the whole runs: bank setup +1.96 ps, hold +0.67 ps, 89.2 mW, drop 0.79%; finish
partition setup +12.7 ps, hold +2.9 ps, 132.6 mW, drop 0.51% VDD and 0.66% VSS; top setup +1.89 ps,
hold +5.0 ps, 505.6 mW. The top's static drop rows were tried again and read as in release 1.0,
since the grid and the command's model of a partition are unchanged.

With the release bars, in their own output folders on the same checkout::

    SIGNOFF PASS hau_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS hau_finish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top was not run with the release bars, which allow nothing open.

Own checks
----------

``make checks`` in the same folder::

    pass flat-timing      (setup +4.5 ps SS, hold +3.5 ps FF, both modes)
    pass clock-tree       (insertion 581.0 ps SS, skew 67.8 ps SS and 54.4 ps FF)
    FAIL cell-mix         (finish utilization 65.035%; hold cells 1.89%, 2.11%, 6.45%, 2.21% over the design)
    pass four-state
    pass scan-shift
    pass latency
    pass bus-budget       (no part over budget; the top's own hops on its 430 ps share)
    pass ir-budget        (2.04% VDD, 1.94% VSS, at most 3%)

The miss stands in ``signoff/pending`` and in ``runs/closure_1_1.rst``.

The same layouts
----------------

Each level's final DEF from the release folder has the same bytes as the layouts that the main
checkout built and judged with ``make checks`` (SHA-256 beginning 0e69c31d for the bank, unchanged
since 85d348e, 4e64253b for the finish partition and 508f70b4 for the top). The four bank
instances are placed as in release 1.0, from the one master.

Earlier attempts at this release
--------------------------------

Three release runs before this one stopped early. That of d71168c failed the equivalence check of
the finish partition, where the scan reorder had moved a cell that also drove logic, that of
ae86d66 stopped at the finish partition's tree stage on a chain's polarity, and that of d88afb6 was
stopped once the main checkout showed the top over its hold cell share with it. Each is recorded in
``runs/closure_1_1.rst``.

Release 1.0
===========

Release 1.0 is commit 9f26443. ``make -j3 signoff THREADS=4`` ran on a clean checkout of it, in a
folder of its own with an empty ``build/``: every level synthesized, placed, routed and written to
GDS and views, the sign-off command's whole run of each level (the two partitions side by side,
then the top) and the project's own checks.

Verdicts
--------

::

    SIGNOFF PASS hau_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS hau_finish: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN hau_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
            fail drop/VDD: 3.8091 % (at most 2), 26.7 mV at u_bank2 (124.494, 79.497) [open: tool: ...]
            fail drop/VSS: 3.8694 % (at most 2), 27.1 mV at u_bank2 (124.494, 79.113) [open: tool: ...]

The top's figures: setup +2.77 ps, hold +2.77 ps, 505.45 mW; the partitions' are those of the
closure runs (bank +1.96 / +0.67 ps, 89.2 mW; finish +13.3 / +0.12 ps, 132.6 mW). The design is
not signed off: the top's static drop rows stay open as faults of the command's model
(``runs/closure.rst``).

The lock check is not applicable in the release folder, which has no locked limits beside it to
compare with; the runs in the project's own checkout compare them and pass.

Own checks
----------

``make checks`` in the same folder::

    pass flat-timing      (setup +3.9 ps SS, hold +1.9 ps FF, both modes)
    pass clock-tree
    FAIL cell-mix         (finish utilization 65.1%; hold cells pass at every level and 2.25% over the design)
    pass four-state
    pass scan-shift
    pass latency
    FAIL bus-budget       (14 parts over budget, listed in the bus plan)
    pass ir-budget        (2.03% VDD, 1.94% VSS, at most 3%)

Both misses stand in ``signoff/pending``.

The same layouts
----------------

The release builds the layouts that the closure runs of a4b6666 judged (``runs/closure.rst``): the
final DEF of each level has the same bytes (SHA-256 beginning 0e69c31d for the bank, 879d1c26 for
the finish partition and e0bfcbfc for the top). Commits after a4b6666 change the
sign-off recipe, documents and the own checks only.

One bank master in four placements
----------------------------------

``u_bank0`` to ``u_bank3`` are four instances of the master ``hau_bank``, each placed R0 in the top's
DEF (``u_bank0`` at (24.000, 170.304) um, ``u_bank1`` at (235.008, 170.304), ``u_bank2`` at
(24.000, 1.920), ``u_bank3`` at (235.008, 1.920)). The top reads one LEF and one set of Liberty
views for them (``build/hau_bank/abstract``), and its GDS takes the one ``build/hau_bank/final.gds``
for all four, the file that the bank's own whole run judged.

Release bars
------------

``signoff run --release`` was run as time allowed:

- ``hau_bank``: ``SIGNOFF PASS hau_bank: 28 passed`` in the first release folder (commit 375f80a,
  the same layouts).
- ``hau_finish``: ``SIGNOFF PASS hau_finish: 28 passed`` in the first release folder.
- ``hau_top``: not run. It cannot pass while its static drop rows stand open, since the release
  bars allow nothing open.

A first ``make signoff`` on a clean checkout of 375f80a ran each partition's whole run twice (a
fault of the recipe, mended in 9f26443), and the second bank run was stopped by the machine's
memory while a third run stood beside it. Its first partition runs passed; its top did not run.
