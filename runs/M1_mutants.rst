Runs M1 to M6: mutants
======================

The first mutant run caught 25 of the 30 mutants drawn over all modules, one short of the bar of 26,
and 15 of the 20 in control logic::

   FAIL  mutants      1 of 2 items passed, 515 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

One survivor was a real gap in the cases. It drops the Y terms of the Q bit of the scrambling code
at a slot's first chip::

   survivor 21 (all): rtl/scrambling_step.sv:17: 'x[4] ^ x[6] ^ ... ^ y[14]' stuck at 0

At a frame start Y is all ones, and the Y terms of the Q bit sum to 0, so the Q bit equals
``x[4] ^ x[6] ^ x[15]``. For both scrambling codes of the cases that sum was 1, the same value that the
mutant gives. The second code of the cases was changed to primary code 10 (``16 * 10``), whose sum
is 0, and the mutant is now caught. The RTL was not changed. Run M2::

   PASS  mutants      2 of 2 items passed, 494 s

Run M3 added a weight write during each commit of ``commits_and_late``, with a check that the commit
reads as done right after it, and passed again::

   PASS  mutants      2 of 2 items passed, 721 s

The merged design with its later RTL changes was then checked with the same draw. It caught 24 of
the 30 mutants over all modules and 13 of the 20 in control logic, so both bars failed. Two of the
survivors were real gaps in the cases, and run M4 closes them. The RTL was not changed.

- Every estimate set carried the nominal noise variance of 249,874. The covariance is rounded
  after the noise is added, and at the code counts of the cases that rounding hid bit 1 of the
  stored noise variance, so clearing it changed no tap (survivor 2, ``est_sigma2[1]`` stuck at 0).
  ``idle_active`` now raises the noise variance of its first set to 250,674, the nearest value whose
  bit 1 changes the taps. The generator confirms this with a solve at both values.
- No run held the output while the despreader had a symbol in its transform. With ``sym_ready``
  high on 60% of cycles, ``slot_changes`` drains the output FIFO fast enough that one symbol cannot
  fill it, and in ``backpressure`` the FIFO is full only after the transform has read all of its
  symbol. ``slot_changes`` now holds
  ``sym_ready`` low for 500 cycles from chip 1,200 of slot 1. The despreader stalls with a symbol in
  its transform, and the symbols queued during the hold leave back to back. This catches a pair
  phase that moves on during a stall (survivor 107).

Run M4, at commit 488a3a9, with ``signoff run signoff/blencathra_eq.toml --only
lock,design,bench,mutants -j 4``::

   FAIL  mutants      1 of 2 items passed, 795 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The bar for control logic passes with 14 of 20 caught, exactly 70%. The eight runs take 37.9 s of
simulation, against 40 s allowed. The bar over all modules is still one short. Its five survivors
are mutants 0, 6, 9, 11 and 29. Three of them are equivalent at this design's parameters, one
changes only power, and one changes only the cycle of a solver decision or of a status event, so no
bench run can catch them with this draw.

The survivors were also simulated with the mutated netlist of the check on extra cases that were
not kept. A burst at the full beat rate that overruns the chip buffers while both passes run, and
bursts that carry a backlog across an active and across an idle slot boundary, gave the same words
with mutants 29, 94, 97, 98, 102 and 103 as without a mutant. Output holds of 500 to 4,000 cycles in
``slot_changes`` did not reach mutant 98 either.

Survivor 9 changes only power, but the plan specifies that power. With the despreader's busy term
stuck at 1, the out gate never closes, and the output group is clocked through every idle slot. Run
M5 adds the clock gating bench in ``tests/gating/`` as an extra bench of the configuration. It runs
``idle_active`` with ``blencathra_eq_tb`` inside it and checks the four root clock gates against the
slot markers, commits, estimate sets and output words (``tests/gating/README.rst``). On survivor 9
it finds the out gate open from the reset to the end of the run, and the run fails.

Run M5, at commit 33382ee, with ``signoff run signoff/blencathra_eq.toml --only
lock,design,bench,coverage,mutants -j 4``::

   PASS  coverage     3 of 3 items passed, 148 s
   PASS  mutants      2 of 2 items passed, 816 s

Both bars now pass. The benches catch 26 of the 30 mutants over all modules (86.7%) and 14 of the
20 in control logic (70%). The gating run catches mutant 9, and the draw is the same as in run M4.
Coverage reaches 98.6% of the lines and 97.2% of the branches. The eight runs of the bench take
36.5 s of simulation, and the gating run takes 8.4 s more.

An extra bench does not count at a release. There the design's own bench alone binds, and it
catches 25 of the 30 over all modules, one short of the bar.

Run M6, at commit cbb5e70 (the solver's gate closed while it only holds a finished set), gave the
same bars: 26 of 30 over all modules and 14 of 20 in control logic, with coverage at 98.6% of lines
and 97.2% of branches, in about 18 minutes. The draw moved by one: new mutant 24 holds the eq gate's
clock request high, which again changes only power and is caught only by the gating bench. The
design's own bench alone therefore catches 24 of 30 over all modules. The survivors are those of M5.

The survivors of run M5 are below, with those of the control logic.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - 0, ``tap_solver`` ``count_p[0]`` stuck at 0 in the load phase
     - equivalent. ``count_p`` is read only in the covariance phase, and the last step of the
       diagonal phase before it sets ``count_p`` to 0.
   * - 6, ``eq_sched`` bit 2 of the pass-two batch count stuck at 1
     - equivalent at five lanes. 2560 is a multiple of 5, so every batch has five chips, and bit 2
       is 1 whenever a pass-two slot is open, which is the only time the mutated sum is used.
   * - 11, ``slot_timer`` ``applied_mask`` never reset
     - equivalent. After a core reset the mask goes only into the records of slots that are not
       active, until the first set taken loads it, and only active slots read their mask.
   * - 29, ``est_in`` ``frozen`` stuck at 0 in ``buffer_pop``
     - changes only timing. The word that ends a set may then leave in the cutoff cycle, and a set
       cut short at its first word may be discarded while the solver reads the estimates. Taps are
       never written in those cycles, and the solver decides from flags and takes the noise
       variance in the cycle of its decision, so it decides one cycle earlier on the same set, or
       EST_ERROR is raised up to 200 cycles earlier.
   * - 94, ``eq_sched`` ``issue[0]`` stuck at 1 in the hold position
     - the pass-one hold then follows the newest batch instead of the oldest one still reading, by
       up to ten chips. That matters only when the chip buffers fill while pass one issues batches.
       A held output stops pass one first, and in the burst that overruns while both passes run the
       words that leave are the same.
   * - 97, ``reg_port`` ``is_commit`` stuck at 1 in the hold term
     - holds every write, not only settings and commits, while a commit is in flight. The next
       request can first be acknowledged three register cycles after the commit's acknowledge,
       while the commit is still in flight, so such a write is acknowledged one cycle later. The
       interface gives only the earliest acknowledge, so the bench does not check that cycle.
   * - 98, ``regenerator`` symbol check in ``word_drop``
     - drops a stream-one word that waits for the regenerator's next-symbol register. Pass one
       shares the lanes with pass two, which waits for the regenerator, so pass one never gets two
       symbols ahead of the regenerator.
   * - 102, ``eq_sched`` ``in_flight[1]`` stuck at 1 in ``p2_hold_valid``
     - keeps the pass-two hold at pass two's last position while it has no slot. Pass two enters
       each active slot when the regenerator does, so the regenerator is never 256 chips past that
       position.
   * - 103, ``reg_port`` ``is_weight`` stuck at 0
     - a weight write right after a commit is acknowledged one register cycle earlier, 40 ns in
       ``commits_and_late``. The core has copied the committed set within a few core cycles of the
       synchronized commit, long before the write lands, so the committed set is the same.
       ``commits_and_late`` checks that set.
   * - 105, ``tap_solver`` row 39 test inverted in the stream-one count
     - equivalent. The taps phase does not read ``count_s``, and it leaves ``count_s`` at 0 either
       way.
