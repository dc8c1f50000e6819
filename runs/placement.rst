First placement of every level
==============================

Each level was placed from the full RTL (``make place``): the partitions alone, then their
abstracts (LEF and one Liberty view per corner), then the top with the five instances placed R0.
Slack is setup at the SS corner after placement and repair, with ideal clocks, the constraints'
5% and 10% derates and 20 ps of uncertainty. The target is no worse than -34 ps.

============ ============ ========== ============ ============ =======================
Level        worst slack  total      utilization  scan chains  equivalence with RTL
============ ============ ========== ============ ============ =======================
hau_bank     -53.2 ps     -1,834 ps  60.2%        16 x 822     proved
hau_finish   +33.7 ps     0          63.5%        16 x 1,414   proved
hau_top      +17.6 ps     0          no target    4 x 846      proved
============ ============ ========== ============ ============ =======================

The bank misses the target on 74 endpoints, in three groups that need RTL changes:

- ``bank_id`` into the line address adder of ``u_request`` (41 endpoints, to -53 ps). The pins are
  tied at the top, but they carry the partition's 430 ps input budget, and the seg_id rebuilt from
  them enters the 43-bit add in the same cycle. Registering ``bank_id`` at the pin removes the path.

  ::

    430.0  430.0 v input external delay
      2.7  432.7 v bank_id[0] (in)
     ...
     40.3  688.2 v _082674_/Y (AO332x1_ASAP7_75t_SL)
           688.3 v u_request.bus_data_q[29]$_DFF_P_/D
     -47.0 slack (VIOLATED)

- ``fill_s_out`` (26 endpoints, to -51 ps). The fill station register drives the SRAM write data
  along the north edge and the pins on the south edge, 150 um apart, and has 250 ps for it. A
  second copy of the station register for the south pins, with the first one kept for the SRAMs,
  gives each its own place.

- The evaluator's product stage (``u_product.partial_q``, 5 endpoints, to -21 ps), and one
  attribute word select in ``u_lookup`` (-2 ps): logic depth inside one stage.

The finish partition is limited by the normal scaling product (``u_scale.partial_q``) and the
top by the distributor's credit counters, both with margin. At the top the scan ports first
failed by 100 ps, because the chains of the east partitions left through pins on the west edge;
they now leave at the mouth of the channel that reaches each partition.

Not run yet: clock tree, hold, routing and extraction. Slack at the top rests on the abstracts of
the placed partitions, which have no clock tree, and the SRAM and register file views are
typical only, so every figure here is an estimate.

Second placement, on the fixed RTL and the resized outline
-----------------------------------------------------------

The RTL fixes above (``bank_id`` register, a second fill station, the multiplier's first stage,
ready outputs from flops, no input port on a clock-gate enable) and finish FIFOs of 10 entries
took the finish partition to 73.6% of its outline at placement, so it was widened to 81.216 um and
the die to 531.232 x 354.155 um (banks 201 x 158.4 um). Its ``res_*`` pins now carry the top's
370 ps plus 10 ps for the east strip instead of 430 ps, which moved its worst path (``res_ready``
into the result register's select) from -57.4 to -17.9 ps. A CI run of commit 9b44741 on a clean
clone gave:

============ ============ ========== ============ ==========================
Level        placed WNS   placed TNS utilization  routed WNS / hold (flow)
============ ============ ========== ============ ==========================
hau_bank     +33.8 ps     0          60.6%        +1.4 / +8.3 ps
hau_finish   -17.9 ps     -681 ps    62.9%        -12.1 / +8.1 ps
hau_top      +38.6 ps     0          no target    not routed in CI
============ ============ ========== ============ ==========================

Every level is within the placed target of -34 ps, the floorplan and scan check passes at every
level, and the placed netlists are proved equal to the RTL. The top is placed on the routed
partitions' views. The finish partition's remaining placed misses are the ``res_ready`` select and
the scaling product; they are still open after routing.
