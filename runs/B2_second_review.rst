Run B2: bench after the rules of the second plan review
=======================================================

The specification gained the slot cutoff, the lost-chip and lost-marker rules, the code-count noise
scaling, the per-chip h1 of the regenerator, the commit hold during a core reset and the discarded
estimate set (``doc/design_review.rst``, R12 to R20). The model and the cases were written from those
rules, and the RTL was changed to follow them in ``smp_in``, ``reg_port``, ``slot_timer``, ``est_in``,
``tap_solver`` and ``regenerator``. Before the RTL changes the new cases failed where each rule
bites, for example::

   [1352380.949 ns] ERROR stream two word 2386 (line 2386 of expect1.hex, kind 0): expected code 1
   last 0 data 0c7f0c32, received code 1 last 0 data 102905c5

in ``reset_reg`` and ``commits_and_late``, at the last stream-two symbol before an h1 change, until the
regenerator took each product's h1 from the slot of its stream-one chip. With all changes merged,
``signoff run signoff/blencathra_eq.toml --only lock,design,bench``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 35 s
   figures: bench_cycles_per_chip=15.97 bench_stream2_latency_chips=45.19

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run B1)
     - After (run B2)
   * - Runs passing
     - 8 of 8 (old cases)
     - 8 of 8 (new cases)
   * - ``bench_cycles_per_chip``
     - 15.97
     - 15.97
   * - ``bench_stream2_latency_chips``
     - 45.19
     - 45.19
   * - Bench time, eight runs
     - about 31 to 36 s
     - about 36.5 to 38 s (limit 40 s)

The four-state reset check then found ``sym_last`` and ``sym_stream`` unknown after reset, since the
whole output register of ``sym_out`` had no reset. The flags now reset (commit 2568ab0), and the
check passes on the synthesized netlist of run S3 (21 outputs known in all cycles after reset). The
bench passed again after that change.

Not covered: an estimate set that straddles a cutoff (the solver waits for it and takes it there);
the cases keep estimate sets and commits at least 500 cycles from a cutoff, because the model is not
cycle-exact. The gate-level runs of the bench (signoff's gatesim) were not made this session.
