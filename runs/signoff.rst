Whole sign-off runs on the layouts of 85d348e and 236257f
=========================================================

This record replaces the one for 77b0ddd, whose finish and top runs did not complete. Each
level was run whole with ``signoff run signoff/LEVEL.toml --record``, one or two at a time (a
third run beside them once ran the machine out of memory). ``runs/signoff.csv`` holds the
figures that the runs recorded.

What the layouts are
--------------------

- Bank and finish partition: the layouts of 85d348e (3 ps of setup kept through the routed
  repair; res_ready given 390 ps outside the finish partition). Later commits leave their DEF
  unchanged byte for byte; 7e40889 writes their GDS without time stamps, and the runs below read
  those GDS files.
- Top: the layout of 236257f (M8 and M9 straps of 2.0 um every 10.8 um), built by
  ``make -j3 views THREADS=4`` from the same partition views. Two findings on the way changed the
  build: fd69c70 makes every layout stage of the top list the partitions' views (before, a
  partition change left the top placed on its old timing, so the top that had passed the slack
  check on 85d348e was not the one a clean build gives), and 7e40889 keeps each partition's own
  via cells in the top's GDS (the top's whole run on 85d348e failed LVS: "hau_finish is not drawn
  as in its library"; the bank's and the finish partition's grids draw a via of the same name,
  VIA56_2_2_66_58, with different M6 enclosures, and the merge had kept the bank's).

Bank
----

``SIGNOFF PASS hau_bank: 27 passed`` (not applicable: frozen, antenna, rebuilt, levels, goals,
faults, record).

::

    PASS  slack        36 of 36 items passed, 394 s
    PASS  ir           2 of 2 items passed, 986 s
    PASS  drc          3 of 3 items passed, 1213 s
            note: the deck ran on 68 of the die's 336 windows; --seed draws others
            note: 42168 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1237 s
            note: survivor 9 (all): rtl/hau_bank_hit_queue.sv:112: reset_n stuck at 1 in
            'credit_q <= 1'b0;', in the logic of u_hit_queue.credit_q
    figures: ... power_mw=89.188 period_ns=0.68 setup_slack_ns=0.00196 hold_slack_ns=0.000667

Setup +1.96 ps and hold +0.67 ps (the 3 ps of setup margin of 85d348e took the -0.66 ps of
77b0ddd away). Static drop 0.79% on both rails (5.5 mV), power 89.2 mW, mutants 96.7% of all and
100% of control, lines and branches 100%. The DRC deck ran on a sample of windows, as the note
says; the rest of the die was not run by it.

Finish partition
----------------

``SIGNOFF OPEN hau_finish: 26 passed; open: ir``. The one miss is listed in ``signoff/pending``:

::

    OPEN  ir           1 of 2 items passed, 950 s
            fail drop/VDD: 1.0674 % (at most 1), 7.47 mV at clkbuf_7_17__f_clk (25.974, 75.87)
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 11 (all): rtl/hau_fp_add.sv:214: 'total_qq == 28'd0' stuck at 0 as the
            condition of 'result = 32'd0;'
    figures: ... power_mw=133.12 period_ns=0.68 setup_slack_ns=0.011467 hold_slack_ns=0.00263

Setup +11.5 ps, hold +2.6 ps; VSS drops 0.98%. The VDD hotspot is a BUFx12f of the clock tree at
the west end of a row just east of the register file stacks, 2.9 um from the nearest core M5
strap, where the rest of the partition reads 3 to 5 mV. A trial layout with the core's M5 straps
every 2.7 um read 0.51% (3.6 mV, ``signoff run --only ir``, the trial's own build folder) but
its slack and the top's were not closed in the time, so the flow keeps the 5.4 um pitch. Mutants
90% of all (27 of 30) and 100% of control. Survivor 11, a stuck exact-zero test in the adder, is
new in this draw and has no analysis or test yet; survivors 2 and 8 are the reciprocal and
register file clock cases analysed in the mutant record.

Top
---

``SIGNOFF FAIL hau_top: 27 passed; failed: ir; open: levels``. The IR rows were added to
``signoff/pending`` after this run, which has not been repeated with them.

::

    PASS  slack        48 of 48 items passed, 442 s
            (partitions timed by their Liberty views as given, not flat)
    FAIL  ir           0 of 2 items passed, 774 s
            fail drop/VDD: 3.8091 % (at most 2), 26.7 mV at u_bank2 (124.494, 79.497)
            fail drop/VSS: 3.8696 % (at most 2), 27.1 mV at u_bank2 (124.494, 79.113)
    PASS  lvs          7 of 7 items passed, 1042 s
            note: traced to their pins, and not checked inside: hau_bank, hau_finish
    PASS  drc          3 of 3 items passed, 2110 s
            note: the deck ran on 389 of the die's 1944 windows; --seed draws others
            note: 341622 markers lie in 17 rules that stock blocks break too, and are not judged
    OPEN  levels       1 of 2 items passed
            (build/signoff/hau_finish/report.json says OPEN)
    figures: ... power_mw=506.29 period_ns=0.68 setup_slack_ns=0.005307 hold_slack_ns=0.003868

Setup +5.3 ps, hold +3.9 ps, electrical clean, mutants 100% of all and 85% of control (17 of
20; survivor 99 is the lost reset on a miss-queue wait bit named in the mutant record), lines and
branches 100%, power 506.3 mW for the whole design.

IR: the first whole run of this top, on 85d348e with M8 and M9 straps of 1.6 um every 21.6 um,
read 6.14% (VDD) and 6.36% (VSS), and 3.06% at the top's own cells in the row channel. Its
current map showed M8 carrying up to 11.7 mA at 0.40 ohm a square. The layers allow 2.0 um at
most, so 236257f doubles the straps at that width, and the drop fell to 3.81% and 3.87%. Every
figure over 2% is at a partition instance's node: the run gives each partition its whole-run
power (89.2 mW a bank, 133.1 mW the finish partition) and draws it along the partition's M6 pin
stripes from one column at its centre, where the partition itself spreads it over its own grid.
The top's own cells read 1.26% (VDD, 8.8 mV, row channel) and 1.15% (VSS). Both figures were
read from the run's voltage files; no project check judges them.

A trial of the top's IR check on the same layout while the partitions' runs were being redone
read 0.81%: the partitions' folders were empty then, and the run gave every partition 0 W
without a finding. That figure is not used.


Own checks
----------

``make -k checks THREADS=4`` on the same layouts:

=========================  =========================================================  ======
check                      result                                                     status
=========================  =========================================================  ======
flat timing, func SS       setup +12.8 ps, hold +0.3 ps                               pass
flat timing, func FF       setup +117.4 ps, hold -0.3 ps (res_ready to                fail
                           u_finish/u_result.output_q[48], one endpoint)
flat timing, shift         setup met, FF hold -0.3 ps (same path)                     fail
clock insertion, SS / FF   587.2 / 403.8 ps (limit 650)                               pass
skew, SS / FF              72.9 / 56.5 ps (limit 120)                                 pass
hold buffers               bank 1.89%, finish 3.03%, top 8.04% (under 7%)             fail
SLVT share                 bank 17.6%, finish 15.1%, top 16.7% (at most 35%)          pass
utilization                bank 61.8% (62%), finish 65.8% (64%)                       fail
four-state after reset     RTL and netlist, every control output known                pass
scan shift                 84 chains, 300 bits compared on each                       pass
latencies                  3, 3 and 2 cycles, and all 21 bus latencies as planned     pass
=========================  =========================================================  ======

The top's hold buffers, traced through the routed top: 1,698 on the fill port paths, 1,195 on the
intake paths and 347 between the finish partition's res_data pins and the result ports. The port
budgets count from the mean clock arrival, and on an earlier build of this top a fill port
register was clocked 42 ps after that reference at FF with the derates, so every fill bit takes
two or three delay cells. A trial of the routed repair that took out 286 of the res_data cells,
where each port kept its hold margin without them, is not in the flow; its own checks were not
run.


Open
----

- Finish partition: static drop 1.07% on VDD (limit 1.0%).
- Top: static drop 3.81% and 3.87% (limit 2.0%), at the partitions' nodes; the top's whole run has
  not been repeated with the pending rows.
- Flat hold -0.3 ps at FF at one endpoint; the top's hold buffers at 8.04%; the finish utilization
  at 65.8%.
- The finish adder's mutant survivor 11 has no analysis or test; the top's survivors are listed in
  the mutant record.
- DRC ran on samples of windows at every level (see the notes above).
- The flow times the partitions' Liberty views differently from the sign-off command at the top:
  at res_ready into the finish partition, on a trial layout, the flow read a setup time of
  -40.3 ps where the sign-off command read -8.3 ps from the same view, so the flow's slack at
  partition pins is not a safe guide there.

