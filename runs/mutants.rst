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
- Bank, lost reset on the hit-queue credit pulse register: its input is low through the whole
  stretched reset, and the top is in reset on the same edges.
- Finish, two mutants inside the reciprocal's first ``2 - t`` step: they change the result only when
  t is negative or exactly 2, which happens only when the reciprocal is bypassed.
- Finish, the register file's write clock inverted: the write moves half a cycle, which shows only if
  a slot were read on the edge it is written; the design's read-after-write assertions say it never is.

The top's four survivors (an adder trailing-zero count, a park station valid stuck at 1, a lost
reset on a miss-queue wait bit, an evaluator age bit) have not been analysed yet.
