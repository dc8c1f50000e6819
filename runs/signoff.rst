Whole sign-off runs on the layouts of 77b0ddd
=============================================

Every level was rebuilt from synthesis to GDS and hand-off views with ``make -j3 views THREADS=4``
on 77b0ddd. A clean clone of the same commit, built by ``.ci/run``, gave byte-identical final DEFs
at all three levels, so the layouts below are the ones that CI builds.

We then ran ``signoff run signoff/LEVEL.toml --record`` on the bank and the finish partition side
by side at ``-j 4``, together with the CI trial. The finish run was killed by the kernel for lack of
memory while its routing check ran, so it is incomplete. The top's whole run had not finished
when this record was written. ``runs/signoff.csv`` holds the figures that the runs recorded.

Bank
----

The run ended ``SIGNOFF FAIL hau_bank``: 26 checks passed and only slack failed.

::

    FAIL  slack        35 of 36 items passed, 2166 s
            fail setup/func/SS: -0.000661 ns (at least 0), hit_w_in[44] to
            u_hit_station.payload_q[44]$_DFF_P_/D; 2 of 28838 endpoints miss, by 0.000841 ns in all
    PASS  ir           2 of 2 items passed, 3517 s
    PASS  gatesim      22 of 22 items passed, 4300 s
    SIGNOFF FAIL hau_bank (not signed off): 26 passed; failed: slack; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

The strapping of the register files every 1.08 um took the static drop from 1.55% to 0.79%
(5.5 mV), and the port buffers restored after the routed repair cleared the four electrical
findings of the previous run. Power is 89.2 mW, mutants 96.7% of all and 100% of control, lines
and branches 100%, DRC and LVS clean.

Finish partition
----------------

The run was killed after 20 of its checks. Every one that finished passed, slack included
(36 of 36 items), except routing, whose rules step was killed by the kernel (``openroad exited
with -9``). The mutants, rtl, IR, DRC, clocks, sdc, constrained and exceptions checks did not
run on this layout and are open. The earlier whole run of a539f24 passed IR (0.58%), DRC, LVS and
every audit, and failed rtl on 16 registers that ``[[retimed]]`` now names.

::

    PASS  slack        36 of 36 items passed, 2055 s
    ERROR routing      5 of 6 items passed, 2195 s
            error rules: openroad exited with -9
    PASS  coverage     3 of 3 items passed, 2355 s

Top
---

The layout checks of the CI trial (macros, grid, routing, parasitics and slack) read the top
with the partitions' views:

::

    FAIL  slack        47 of 49 items passed, 578 s
            fail setup/func/SS: -0.003006 ns (at least 0), res_ready to u_finish/res_ready;
            2 of 12532 endpoints miss, by 0.0041 ns in all
            note: timed by the project's Liberty views as given, not flat: hau_bank, hau_finish

The second failing item was a stale pending row for the top's minimum period, now removed.

Own checks on the same layouts
------------------------------

``make -k checks THREADS=2`` on the routed layouts of 77b0ddd:

=========================  =========================================================  ======
check                      result                                                     status
=========================  =========================================================  ======
flat timing, func SS       setup +9.6 ps, hold +5.8 ps                                pass
flat timing, func FF       setup +124.1 ps, hold -8.7 ps (fill_valid to u_fill)       fail
flat timing, shift         setup met, FF hold -8.7 ps (same path)                     fail
clock insertion, SS / FF   570.0 / 393.1 ps (limit 650)                               pass
skew, SS / FF              71.1 / 48.2 ps (limit 120)                                 pass
hold buffers               bank 1.89%, finish 3.01%, top 7.83% (under 7%)             fail
SLVT share                 bank 17.6%, finish 13.3%, top 15.8% (at most 35%)          pass
utilization                bank 61.8% (62%), finish 65.7% (64%)                       fail
four-state after reset     RTL and netlist, every control output known                pass
scan shift                 84 chains, 300 bits compared on each                       pass
latencies                  3, 3 and 2 cycles, and all 21 bus latencies as planned     pass
=========================  =========================================================  ======

The scan shift check first stopped on a missing folder in a clean build, which 297e785 fixed.

Open
----

- Bank setup -0.66 ps and top setup -3.0 ps at res_ready, both in ``signoff/pending``.
- The finish run's remaining checks, and the top's whole run, on these layouts.
- Flat hold at FF on the fill port, the top's hold-buffer area and the finish utilization.
