Sticky-bit cases for the FMA sum
================================

With the RTL of commit 5525453, sign-off's mutant check caught 27 of the
default draw of 30 and 20 of 20 in control logic. One survivor was new::

   note: survivor 5 (all): rtl/interp_fma_sum.sv:227: g_lane[0].u_lane.u_x.u_sum.sticky_mask[11] stuck at 0

No vector made bit 11 of the sticky mask decide a rounding. The ``special``
run gained a wave whose X and Y sums have the round bit set, the kept bit
clear, and below the round bit either one set bit or none (an exact tie).
The single bit is placed at every position from 0 to 22, with the round
bit one or two places above it, or at 23 or 24 through cancellation or a
carry out. With q = 1 both lanes of a slot see the same operands. The
other runs' data files are unchanged.

.. list-table::
   :header-rows: 1

   * - Default draw
     - All modules (26 of 30 needed)
     - Control logic (14 of 20 needed)
   * - before
     - 27
     - 20
   * - after
     - 28
     - 20

The mutant now fails the ``special`` run at lane 0 X write 1811, which
rounds to even (``...266a``) where the model gives ``...266b``. Sticky
bits 0 and 1 still never decide a rounding in the data.

The two survivors left are the power-saving enables that the first record
names: the pixel-buffer read clock enabled in unstalled cycles with no
read, and the perspective multiplier's normal stage loaded in every
unstalled cycle. Neither can change a port in any cycle. The memory's read
enable is still the real one, and its model holds ``rdata_out`` when no
read is made, and the multiplier stage is sampled only in cycles whose
previous unstalled cycle loads it in both designs. They stay listed as
survivors. Coverage is 100% of lines and 99.3% of branches (sign-off's
coverage check); the branch not reached is the carry of a short sum in
``interp_fma_sum``.

Run bench_03 took up the two power-only survivors again. A bench check on
their gate enables is refused by sign-off's design check, because the bench
may not reach inside the design, so both still survive.
