Clock trees and first routing of every level
============================================

We took every level from placement through the clock tree, repair after the tree, global and
detailed routing, a repair round on extracted wires and the hand-off views (``make views``).
Slack is setup at SS and hold at the worst of SS and FF, on the flow's own extraction, with the
constraints' derates and uncertainty. Sign-off figures are quoted where a whole run was made.
The SRAM and register file views are typical only, so every figure that crosses a macro is an
estimate.

Partition clock trees
---------------------

Left to itself the tree builder puts the SRAMs and register files on a tree of their own, apart
from the registers' tree. We take their clock pins off the net before the tree is built and hang
each on a copy of the nearest register leaf buffer, fed from that buffer's input. The first
version picked the nearest leaf net itself, and in 44 cases that leaf lay behind another module's
clock gate, so the SRAM clock would have stopped with that module's enable. The project's clock
tree check caught it, and only leaves reached from the port through buffers alone are taken now.

The bank's tree has 13,000 to 14,000 sinks and 640 buffers, with 270 to 300 ps of insertion at
SS in LVT and 16 to 23 ps of skew by the tree builder's count (65 ps by the timer, with
derates). We moved both partitions' trees to SLVT buffers to leave the top more of the 650 ps,
which took the bank to 231 to 251 ps.

Hold repair
-----------

Hold is repaired at SS and FF together. The first bank run stopped at the hold repair's buffer
limit with 12,330 buffers and hold still missed. In both partitions most misses were scan links
between flops of different gated branches, whose clocks part near the root and differ by 20 to
30 ps at FF, as in this link of the finish partition:

::

    154.4 ^ bank_fifo[0].u_fifo.entry_store[2].entry_q[26]$_DFF_P_/CLK
    185.5 v bank_fifo[2].u_fifo.entry_store[7].entry_q[49]$_DFF_P_/SI
    182.2 ^ bank_fifo[2].u_fifo.entry_store[7].entry_q[49]$_DFF_P_/CLK
     -4.3   slack (VIOLATED)

Three changes brought the count down: the kit's hold cells (HB1xp67 to HB4xp67) are allowed
during hold repair, the scan stitch keeps the flops behind one clock gate together within each
band, and the hold margin went from 10 to 5 ps.

========================================== =============== =================
run                                        bank            finish
========================================== =============== =================
first: HB barred, 10 ps, stitch by place   12,330 (limit)  not run
HB cells allowed                           8,413           17,837
stitch by clock gate, 5 ps                 2,383           10,629
SLVT clock trees                           1,594           7,944
========================================== =============== =================

Counts are the buffers that hold repair added after the tree; later stages add a few hundred.
The finish partition still gets about 8,000, mostly on scan links and register file inputs,
which puts its hold cells over the specification's 7% of cell area.

Clock gate enables from the ports
---------------------------------

After every repair the partitions still miss setup at a few clock gate enables, each fed from an
input port within the same cycle. The gates are clocked 120 to 150 ps ahead of the registers
they drive, because the tree builder has to buffer the gated clock behind them, and the port
budget counts from the registers' mean arrival. The sign-off run of the bank shows it:

::

    fail setup/func/SS: -0.085504 ns (at least 0), hit_w_in[2] to u_hit_queue.u_head_gate.u_icg/ENA;
         16 of 28845 endpoints miss, by 0.9295 ns in all

The gates concerned are the hit queue's entry and head gates and the payload gates of the hit,
park, fill, result, request and release stations in the bank, and ``u_result.u_output_gate``
(from ``res_ready``) in the finish partition. No tree setting moves a gate much later than its
own gated branch allows, so these need their enables from a register.

Top clock tree
--------------

The top's tree is a hand-placed trunk from the corner pin up the west strip to the row channel and
along it to the crossing with the middle channel, then branches that the tree builder balances
to the five partition pins and the top's registers, with each partition's insertion from its
timing view. The trunk buffers and the nets between them are kept from later repairs.

===================================== ============ ============ ======================
trunk                                 trunk (ps)   partition    top registers
                                                   pins (ps)    (ps)
===================================== ============ ============ ======================
nine LVT buffers, 45 um apart         323          497 to 506   780 to 800
four SLVT buffers, 85 to 110 um apart 250          408 to 424   about 700
===================================== ============ ============ ======================

Figures are late arrivals at SS on estimated wires after the tree. With the partitions' SLVT
trees as well, the project's clock tree check, which times all three routed levels flat on their
extracted parasitics, gives:

::

    pass SS insertion 580.9 ps (limit 650) at u_intake.entry_data[1][29]$_DFFE_PP_/CLK
    FAIL SS skew 191.5 ps (limit 120), setup side 191.5, hold side 153.9
    SS mid arrivals, top: 529.1 to 544.9 ps, spread 15.8
    SS mid arrivals, partitions: 490.5 to 545.1 ps, spread 54.6
    pass FF insertion 402.1 ps (limit 650)
    FAIL FF skew 127.2 ps (limit 120), setup side 127.2, hold side 98.5

The mid arrivals of all sinks lie within 55 ps. The rest of the skew is the 5% early and late
derates on the whole path from the corner pin, which grow with the insertion; the skew limit
needs a shorter tree or a smaller spread inside the partitions.

Top routing
-----------

The first detailed route of the top ended with 559 markers, nearly all on M6 and M4 at the west
edges of the west banks (x 24 um) and of the finish partition (x 446 um). The strips' M5 and M6
straps ran to within 0.13 um of each partition, where the wires to its edge pins turn in. The
partition grid now has a 1 um halo, which stops those straps short, and the route is clean.

The routing check after the repair round then found 40 spacing markers between the VDD and VSS
straps on M8. Straps of 1.6 um need 1.0 um beside a long run and had 0.8, so the spacing is now
1.2 um on M8 and M9.

The top's hold repair adds about 7,500 buffers over its stages (2,200 after the tree, 4,900 on
global routes, 400 on extracted wires), most on the partitions' inputs, which is far over 7% of
the top's own cell area.

Results
-------

See the runs table for each level's figures. Each level routes with no router marker after the
repair round; global routing leaves no overflow beyond the adjusted capacity that real tracks
cannot take. A partition takes 6 to 8 minutes from synthesis to its views on four threads, the
top about 6 minutes and its GDS another 4.

Whole sign-off runs
-------------------

The bank's first whole run passed lock, design, bench, coverage, mutants, size, placement, grid,
macros, routing, lvs, drc, electrical and corners. The name clash above stopped rtl, equiv,
structure, crossings, power and ir, and failed parasitics. The run was stopped after 27 minutes
with the timing audits of the constrained, sdc, clocks and exceptions checks still running.

The finish partition's first whole run passed crossings, equiv, macros, lvs, drc, routing,
parasitics, electrical, corners, power and mutants. rtl failed because the RTL had moved on (the
finish FIFOs went from 12 to 10 entries after the layout was built), structure on the park lanes'
bit 7, which is now listed as unread by design, and slack on the one clock gate enable above.
The static drop is over the partition's share:

::

    fail drop/VDD: 1.393 % (at most 1), 9.75 mV at u_park.store[0].file[0].u_file.u_macro (19.192, 280.8)
    fail drop/VSS: 1.343 % (at most 1), 9.4 mV at u_park.store[0].file[1].u_file.u_macro (19.192, 250.656)

The register files take their supply from M4 pins under the partition's M5 straps, 5.4 um apart,
so a denser macro grid over them is the next change. gatesim failed in both runs on assertions of
the RTL that the bench keeps beside the netlist (the bank's miss queue, the top's slot
allocator) when it starts from random states. The timing audits behind the constrained, sdc,
clocks and exceptions checks were still running after 30 minutes in both partition runs.

Open
----

- The clock gate enables above miss setup by up to 147 ps in the bank and 115 ps in the finish
  partition. The RTL change that takes the input ports off these enables came after the last
  layouts and is not routed yet.
- The finish partition's static drop is 1.39% against its 1.0% share.
- Hold cells in the finish partition are over 7% of its cell area.
- The first whole sign-off run of the bank met a name clash of our own (the macro clock buffer
  and its net had one name), which stopped the netlist checks and left those nets without
  parasitics. The names differ now; the run is to be repeated.
- Skew across both levels is 191.5 ps at SS against 120 ps.
- The top's hold buffers are over 7% of its cell area.
- The top's first whole run had passed lock, size, structure, design, equiv, bench, crossings,
  coverage, placement, grid, parasitics, corners, power, macros and routing when this record
  was written. slack missed at ``u_finish/res_ready`` (-85.2 ps, the finish partition's clock gate)
  and at the banks' minimum period (-17.1 ps, from the banks' own misses), and electrical at one
  bank input (212 ps of slew against 208.5 ps); lvs, drc, ir and the timing audits had not
  reported yet.
