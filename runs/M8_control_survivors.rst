Run M8: register timing and a slow drain in the main bench
==========================================================

Run T2 left the main bench at 24 of 30 mutants over all modules and 14 of 20 in control logic. Three
of the control survivors change the ports, and the bench now catches them. Run ``mut1``, at commit
c8cc3e6, with ``signoff run signoff/blencathra_eq.toml --only design,bench,mutants -j 3``::

   PASS  bench        16 of 16 items passed, 67 s
   PASS  mutants      2 of 2 items passed, 714 s
         note: all: 80.0% by the design's own bench alone, which is what binds at a release
         note: control: 85.0% by the design's own bench alone, which is what binds at a release

The draw is that of run T2. The main bench alone catches 24 of 30 over all modules and 17 of 20 in
control logic. With the gating bench the figures are 26 of 30 and 17 of 20.

Mutants caught
--------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - How it shows at the ports
   * - 97, ``reg_port`` ``is_commit`` stuck at 1 in the hold term
     - ``commits_and_late``
     - A STATUS write right after a commit is held while the commit is in flight, so ``reg_ack``
       comes one cycle late. REG_WAITED requires the earliest acknowledge, at the third edge.
   * - 102, ``reg_port`` ``is_weight`` stuck at 0
     - ``commits_and_late``
     - A weight write right after a commit is not held, so ``reg_ack`` comes at the third edge
       instead of the fourth. REG_WAITED requires 4 to 8 edges.
   * - 98, ``regenerator`` symbol check in ``word_drop``
     - ``slot_changes``
     - The regenerator drops a stream-one word of the symbol after the one in its next-symbol
       register. It gives 180 mismatching stream-two words in slot 1.

The commit's acknowledge crosses to the core and back, so it arrives at the fourth register edge
after the commit's own acknowledge at every phase between the two clocks. The next request is first
seen before that, which makes the one-cycle hold certain. The table of colliding requests in
``doc/interface.rst`` now states that reads, STATUS writes and CONTROL writes without bit 0 are not
held by a commit in flight.

Mutant 98 needs stream-one words to arrive while the regenerator waits to issue the symbol before
them. ``slot_changes`` now raises ``sym_ready`` on 10% of cycles from chip 1,300 of slot 1 to the end
of the slot, barely above the 9.6% that 15 codes of both streams need, and holds it low for 2,000
cycles at chip 1,400. The catch depends on the pattern of ``sym_ready``. On copies that were not
kept, seeds 3, 5 and 9 all caught it with the second hold, and seeds 3 and 5 missed it without.
Windows that end at chip 1,700 missed it too.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports cannot show it
   * - 0, ``tap_solver`` ``count_p[0]`` stuck at 0 in the load phase
     - equivalent. ``count_p`` is 0 in every phase but the covariance phase. The diagonal phase
       clears it before, and the covariance phase clears it at its end.
   * - 6, ``eq_sched`` bit 2 of the pass-two batch count stuck at 1
     - equivalent at five lanes. Every batch has five chips, and the sum is used only while a
       pass-two slot is open.
   * - 11, ``slot_timer`` ``applied_mask`` never reset
     - equivalent. Until the first set is taken the mask reaches only records of idle slots, which
       nothing reads.
   * - 29, ``est_in`` ``frozen`` stuck at 0 in ``buffer_pop``
     - timing only. A set cut short at its first word may be discarded while the solver reads the
       estimates, which raises EST_ERROR up to about 70 core cycles earlier. A word 64 that meets the
       cutoff cycle leaves a cycle earlier, so the solver decides one cycle earlier on the same set.
       The interface bounds the delay of EST_ERROR only from above.
   * - 94, ``eq_sched`` ``issue[1]`` stuck at 1 in the pass-two hold position
     - the hold for the regenerator moves up to two batches ahead. Pass two waits for the residual,
       so the regenerator stays within tens of chips of pass two, far from its limit of 256.
   * - 101, ``eq_sched`` ``in_flight[1]`` stuck at 1 in ``p2_hold_valid``
     - the hold stays valid while pass two has no slot. Pass two enters each active slot before the
       regenerator issues in it, so the hold does not bind either.
   * - 104, ``tap_solver`` row 39 test inverted in the stream-one count
     - equivalent. The taps phase does not read ``count_s`` and leaves it at 0 either way.

A probe of the regenerator on a copy of the bench that was not kept counted no cycle in any of the
eleven runs in which the regenerator waited on the pass-two hold. Mutants 9 and 24 change only clock
gate enables and are caught only by the gating bench (``M7_main_bench_gating.rst``). The bar over
all modules at a release therefore stays two short at 24 of 30.

Simulation time
---------------

The bench check reported ``rtl_simulation_s`` at 36.1 s in run ``mut1`` and at 26.5 s in run
``cov1`` (``--only design,bench,coverage -j 3``), both at a load average of 12 to 13 on the machine.
The same bench binary ran the eleven runs one after another on the cases of the main branch and on
the new cases, each run in turn. It took 27.3 s and 27.6 s, at a load average of 11 to 12. Run
``cov1`` gives 98.8% of lines and 97.2% of branches, as run T2 did.
