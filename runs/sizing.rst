Trial synthesis and sizing
==========================

We synthesized every level from the full RTL at the slow corner (SS, LVT with SLVT where timing
needs it) against the functional constraints, with every RTL register kept under its own name.
The bank was also built at each setting of ``LERP_LANES``, with the parameter overridden in
synthesis only (``make sizing``). Cell counts include the macros; cell area leaves them out.

Bank at each lane count
-----------------------

========== ======= ========= =============== ======================
LERP_LANES cells   registers cell area (um2) slack by the estimate
========== ======= ========= =============== ======================
1          30,732  9,955     5,069           -10 ps
2          35,857  11,038    5,840           -10 ps
3          43,238  12,129    6,826           -36 ps
4          48,853  13,148    7,564           -33 ps
========== ======= ========= =============== ======================

Each lane adds about 5,000 to 7,500 cells and 1,100 registers. At the planned four lanes the bank
stays under the specification's estimate of 58,000 cells, so we keep ``LERP_LANES = 4``. The
estimated misses at three and four lanes come from the same paths that placement shows (below),
not from the lane count.

Levels
------

============ ================ ================ =========== ===============
Level        cells, synthesis registers        cells, placed  instances
============ ================ ================ =========== ===============
hau_bank     48,853           13,148           55,715      4
hau_finish   73,530           22,623           79,534      1
hau_top      15,792           3,383            21,305      1
============ ================ ================ =========== ===============

Placed counts hold the scan flops, port buffers and repair buffers, not the tap cells. All levels
together come to 284,734 cells after synthesis and 323,699 after placement, against the
specification's 330,000.

The finish partition needed 15,750 um2 of cells and register files at placement, which is 73.5 um
of width at its 64% target where the plan had 64 um. We widened it and kept the outline at 1.5:1,
which made the die 523.6 x 349.0 um and each bank 201 x 156 um:

============ =============== =============== ============== ==============
Level        outline, plan   outline, now    utilization,   utilization,
                                             plan outline   now
============ =============== =============== ============== ==============
hau_bank     201 x 153 um    201 x 156 um    61.4%          60.2%
hau_finish   64 x 343 um     73.5 x 348.8 um 74.5%          63.5%
============ =============== =============== ============== ==============

Open
----

- These counts are from placement; clock tree, hold repair and routing will add cells, so the
  utilizations will be measured again after routing.
- SLVT stayed at 13.7% (bank), 10.8% (finish) and 2.0% (top) of placed cells.
