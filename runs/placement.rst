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
