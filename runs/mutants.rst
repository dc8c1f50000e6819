Mutants and coverage at every level
===================================

The sign-off command draws 30 mutants over all modules and 20 more in control logic at each level,
and counts a mutant as caught when a bench run fails or hangs. The first draw after the bench passed
(commit 96dc290, ``make function``) left the bank and the finish partition under the bar:

========== ============== ============== ================
level      all, before    all, after     control, after
========== ============== ============== ================
hau_bank   25 of 30       28 of 30       20 of 20
hau_finish 23 of 30       27 of 30       20 of 20
hau_top    29 of 30       29 of 30       17 of 20
========== ============== ============== ================

The bars are 26 of 30 and 14 of 20. The survivors of the first draw sat in paths that no run
reached:

- binary32 special values: infinite and NaN operand detection in the multiplier and the adder, the
  rounding carry of the hit point sum, the adder's near and far paths, an exact-zero sum;
- the attribute word captured from a fill by a hit in L1;
- the write enable of hit-queue entry 7, which needs a full queue while hits for the other bank of
  the row pass on the same bus.

We answered them with the bench run ``special`` (commit ea52920): fill captures at swept spacings
for both line kinds, a full queue in bank 0 with bank 1's hits passing, and control points, rays
and parameters of every binary32 class. Coverage after it is 100% of lines and branches at every
level, with no exclusion.

Survivors that no test can reach
--------------------------------

- Bank, entry-7 write enable stuck on: the oldest entry is also held in a head register, so the
  stray write to entry 7 is overwritten before the entry is read.
- Bank, lost reset on the hit-queue credit pulse register (survivor 9 below). We first wrote that
  its input is low through the whole stretched reset. That is wrong for the first reset edge, and
  the mutant stays a survivor for the reason given below.
- Finish, two mutants inside the reciprocal's first ``2 - t`` step (survivors 2 and 11 below). We
  first wrote that t can be exactly 2 when the reciprocal is bypassed. It is never exactly 2, and
  it is negative only for a bypassed radius.
- Finish, the register file's write clock inverted (survivor 8 below). The write moves half a
  cycle earlier, which shows only if a slot were read on the edge it is written. The slot
  allocator and the bank path keep every read at least 33 edges away from any write of its slot.

An earlier draw at the top also left an adder trailing-zero count and a park station valid stuck
at 1. Neither is among the survivors of the last draw, and we have not analysed them.

Survivors of the last whole runs
--------------------------------

The whole runs on 85d348e (bank and finish) and 236257f (top) met the bars and left seven
survivors:

========== ============== ============== ======================
level      all            control        survivors
========== ============== ============== ======================
hau_bank   29 of 30       20 of 20       9
hau_finish 27 of 30       20 of 20       2, 8, 11
hau_top    30 of 30       17 of 20       99, 100, 110
========== ============== ============== ======================

We looked for a test for each of them and found none. No input sequence at the top's ports tells
any of the seven apart from the frozen RTL, so the bench is unchanged and they stay as survivors.
We applied each mutant by hand to a copy of ``rtl/`` outside the tree, in the instance that the
draw names only, and checked each copy three ways:

- The bench as it stands, built on the copy with ``make TB_BUILD=FOLDER TB_RTL="FILES OF THE
  COPY" bench``. All 11 runs pass on every copy, as on the frozen RTL.
- The same bench with a message in the copy on every edge where the mutated logic acts differently
  from the frozen logic, to see whether the runs reach it.
- A side-by-side simulation of the frozen and the mutated top, outside the project, on one random
  stimulus that keeps the interface rules: pairs, lane 1 alone, configurations on both lanes,
  random ``req_ready`` and ``res_ready``, fills out of order up to 128 cycles after their requests,
  and resets of 1 to 40 cycles at random edges. Every port was compared in every cycle, with the
  data qualified by its valid. Each mutant ran 48 seeds of 200,000 cycles, 9.6 million cycles with
  1.6 million hits and 4,518 resets, and no port differed. We also counted the cycles in which the
  mutated register differed inside the design.

======== ===================================== ====================== ====================
survivor mutated logic                         reached by the runs    differs inside, side
                                                                      by side
======== ===================================== ====================== ====================
9        hit-queue credit pulse, no reset      never                  135 cycles
2        sign of -t1 stuck at 1                140 edges              69,168 cycles
8        one register file's wclk inverted     never on a read edge   0 cycles (read data)
11       exact-zero test stuck at 0            at power-up only       0 cycles
99       miss entry 2 attribute wait, no reset 25 edges               131,554 cycles
100      stored R1 of r, no age check          27 to 252 edges a run  4.4 million cycles
110      key 3 written by lane 1 alone         1 to 33 edges a run    2.2 million cycles
======== ===================================== ====================== ====================

The runs that reach survivor 2 are ``special`` and ``taper``, survivor 99 only ``reset``, survivor
100 every run but ``gathered`` (whose hits all go to bank 1), and survivor 110 seven runs. Survivor
11 acts only on the all-zero start before the first reset. Survivor 8's file is written in every
run.

The side-by-side runs also took survivors 99, 100 and 110 in every entry, every stored value and
every key position at once, with the same outcome.

Bank survivor 9
   ``credit_q`` loads ``pop`` on every edge, so it differs from the frozen register only after a
   reset edge on which ``pop`` was high. ``pop`` needs a valid head, and the first reset edge
   empties the queue, so this can happen only on the first edge of a reset, when the bank issues a
   lookup or applies a configuration in the cycle that this edge ends. The stray pulse stands on
   ``hitcr_w_out[0]`` for one cycle. The west banks feed it straight to the distributor's credit
   counter, and the east banks through the credit station of their west neighbour, which is in
   reset. The counter takes its reset from stage 4 of the reset pipeline, and the banks take theirs
   from their own stages 3 and 4 behind stage 2, so the counter is in reset on the second reset
   edge as well (the stretch holds every stage low for at least eight edges, for a pulse of any
   width). It loads its initial count and the pulse is lost in both designs, which are equal from
   then on. The pulse does show at the bank's own ``hitcr_w_out``, which is why the bank level's
   proof cannot close, but a bench of the whole unit cannot see it. The reset run never resets a
   bank while it issues, because its resets come while the banks wait for fills. A copy of the
   reset case with a third reset after 48 warm hits to bank 0, tried at reset delays of 0 to 30
   cycles, took the pulse into the reset at delays 3, 9 and 15 and passed on the mutant.

Finish survivors 2 and 11
   Both sit in the first ``2 - t`` step, where t = w * y0. For a biased exponent e of w from 1 to
   252, y0 = 2^(126 - e) * (1 + g/256) with g at most 255, so t is below (2 - 2^-23) * 511/512,
   which is less than 1.997 and cannot round to 2. For e of 253 or 254 the seed is +0 and so is
   t, a zero or denormal w gives a zero t, and an infinite or NaN w gives NaN. The difference is
   therefore never an exact zero, and survivor 11 never acts on a value after power-up. On the
   all-zero start before the first reset both designs give +0. t is negative only for a negative w.
   Survivor 2 turns ``2 - t`` into ``2 - |t|``, so it changes only those hits, and each of them
   takes the bypass, whose factor 1.0 replaces the reciprocal. The reciprocal pipeline carries
   nothing from one hit to the next. Both arguments hold for any w, so also at the finish
   partition's own ports.

Finish survivor 8
   With ``wclk`` inverted the write lands on the falling edge in the middle of the cycle in which
   its enable, address and data stand, half a cycle before the frozen write and with the same
   values. It shows only if that word is read on the rising edge that ends the cycle. A slot is
   read at stage 1 of the finish pipeline, after the whole bank path of its hit, and is written
   again only after its result has left the port and its release has come back through the
   stations and the allocator. Over the 11 runs the shortest span from a park write to the read of
   its slot was 45 edges, and from a read to the next write of that slot 33 edges. The
   read-before-park and park-over-unread assertions check both in every run. A finish partition
   driven alone could read and write one slot on one edge, but the top never does.

Top survivor 99
   After a reset, entry 2 of ``u_bank1``'s miss queue is idle but may keep its attribute wait bit,
   if it was waiting for an attribute line when the reset came or was written on the first reset
   edge. The frozen design never has a wait bit set in an idle entry. Three things use the bit.
   The completion test ANDs it with the valid bit, and an entry write overwrites it from the new
   miss. The attribute fill match, for an idle entry, only clears the bit and opens the entry's
   word gate, so that the attribute word register loads the lookup's word. Every entry write comes
   with an entry load of that register, because a miss always loads, so the word is replaced
   before the entry becomes valid.

Top survivor 100
   At L = 4 the stored R1 of the r coordinate is written at phase 3 of every period, instead of
   only when a hit of age 4 is there. It is read once per hit, by that hit's S lerp at offset 28,
   one cycle after the hit wrote it at offset 27 (17 plus the lane latency of 10). A start waits
   for phase 0 while any hit is in flight, so the phase counts regularly over a hit's life and no
   other phase-3 edge falls between its write and its read. The schedule's rule that a lerp issues
   11 to 10 + PERIOD cycles after the lerps it reads keeps this true for every stored value and
   every lane count.

Top survivor 110
   With ``accept0`` stuck at 1 in the second key write, a record accepted on lane 1 alone, with two
   records staying in the intake FIFO, also writes its key into key 3. The occupancy is then 3, so
   key 3 is past it. The distributor reads a key only below the occupancy, and the oldest kind,
   which it reads always, steers only row data that loads with a valid send. A key position becomes
   occupied only by a write at the key base or the position above it, and a shift moves an
   unoccupied position only to another unoccupied one, so the stray key is overwritten before
   anything reads it.

We made no formal proof of these arguments. The sign-off command's proofs did not decide these
seven within their time limits, and our verdict rests on the reasoning above and the simulations.
