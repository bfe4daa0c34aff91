Run M7: mutants of the main bench alone
=======================================

At a release the mutant check counts only the design's own bench, ``blencathra_eq_tb``, and not the
clock gating bench of ``tests/gating/``. Run ``mutants_main_before`` took the configuration without
its ``[[extra_bench]]`` entry at commit 5ac2fd4, with ``signoff run ... --only
lock,design,bench,coverage,mutants -j 2``::

   FAIL  mutants      1 of 2 items passed, 1524 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The bar for control logic passes with 14 of 20. The two mutants that only the gating bench catches
are 9 and 24. Mutant 9 holds the despreader's busy term high, so the out gate stays open through
idle slots, and mutant 24 does the same to the eq gate through the slot timer's request. Neither
changes a port.

The gating checks were then moved into the main bench, with the pulse probe bound into every
``sky130_fd_sc_hd__sdlclkp_4`` cell as in the gating bench. Sign-off refuses that, because the bench
of the design must not reach inside it. Run ``design_bind``, on a copy of commit f0cf96d with those
checks, gives::

   FAIL  design       13 of 14 items passed, 4 s
         fail bench/inside: 1 places where the bench reaches inside the design: tb/clock_gate_probe.sv:29 bind sky130_fd_sc_hd__sdlclkp_4

The gates are transparent at the ports by design, so a bench that stays at the ports cannot see a
gate that opens too often. The change was not kept, and the gating checks stay in the extra bench.
The other four survivors cannot be caught at the ports either (``M1_mutants.rst``). Mutants 0 and 11
are equivalent, mutant 6 is equivalent at five lanes, and mutant 29 only makes the solver decide one
cycle earlier on the same set, or raises EST_ERROR up to 200 cycles earlier. With the RTL frozen,
the bar over all modules at a release therefore stays two short at 24 of 30.

Bench run ``straddled_set`` was added at commit d28c5a7. It sends an estimate set in two parts
across a cutoff and cuts the next slot with a sample reset right after its marker beat
(``model/README.rst``). It reaches the solver's wait for a partly written set, which no run reached
before (``rtl/tap_solver.sv:1429``), but it catches no further mutant. Run ``mutants_main`` is the
release count with it, and run ``mutants_normal`` is the whole configuration at commit f0cf96d.

Both checks of the run were seen to fail on copies that were not kept. Expected words made by a
model that reads the sent chips of the cut slot, instead of the chips that the buffers hold, give
30 mismatches, the 15 stream-one words of the last symbol of slot 1 and the 15 stream-two words of
the symbol before it::

   ERROR stream one word 2386 (line 2386 of expect0.hex, kind 0): expected code 1 last 0 data 04cbf8a6, received code 1 last 0 data 06410149
   register checks 4, mismatches 30, errors 30

A tail that starts one word early makes a set of 66 words, which is discarded, so the cutoff that
waited for it starts no solve and slot 1 stays idle::

   ERROR register 0x02 reads 00000010, expected 00000000 under mask 00000012 (script line 26)
   ERROR 2400 stream one words never arrived, the first is line 1 of expect0.hex: code 1 last 0 data 0489f6e4

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mutants_main_before``
     - ``mutants_main``
     - ``mutants_normal``
   * - Benches counted
     - main
     - main
     - main and gating
   * - Runs of the main bench
     - 8
     - 9
     - 9
   * - Mutants caught over all modules (bar 26)
     - 24 of 30
     - 24 of 30
     - 26 of 30
   * - Mutants caught in control logic (bar 14)
     - 14 of 20
     - 14 of 20
     - 14 of 20
   * - Lines covered
     - 98.63%
     - 98.75%
     - 98.75%
   * - Branches covered
     - 97.17%
     - 97.27%
     - 97.27%
   * - Simulation of the main bench (``rtl_simulation_s``, limit 40 s)
     - 32.33 s
     - 30.96 s
     - 31.65 s
   * - Mutant check
     - 1,524 s
     - 1,496 s
     - 1,541 s

The simulation time varies with the load of the machine by more than the 2.3 s that
``straddled_set`` adds (run ``mutants_main``).

Gate openings at idle slot starts
---------------------------------

In an idle slot the eq and out gates open for 2 cycles and the rgn gate for 3 at the slot start,
and the slv gate for 3 cycles at the cutoff. This is the gating bench's run ``idle_active`` in run
``mutants_normal``, slots 4 to 6::

   gating: slot 5 (idle) marker at core cycle 200618, open cycles in slot 4: eq 2, out 2, rgn 3, slv 3

The synthesized netlist of run R4 has 2,842 flops on the eq clock (the read-data flops of the
macros' port 1 included), 2,847 on the out clock, 3,089 on the rgn clock, 2,009 on the slv clock and
1,400 on the ungated branch of the core clock. An idle slot of ``idle_active`` at the full beat rate
is 25,000 cycles, in which the openings clock 26,672 flop clock pins against 35.0 million on the
ungated branch, 0.076% more. With every gate open, 305 million clock pins toggle in the same time,
so the openings are 0.0088% of full load. If the power of a cycle scales with the clock pins that it
toggles, they add about 11 uW to the idle power of run R4 (14.16 mW, 11.3% of 125.35 mW), or 0.08%
of it, and half that at the chip rate. The drain of the last active slot keeps the gates open for
410 to 548 cycles into the next slot, 200 times the steps, but it lies before the idle power check's
window, which starts 64 chips into that slot.

This estimate uses RTL simulation activity and flop counts, not a power analysis. The layout power
flow was not run.

Not run and not resolved
------------------------

Sign-off's ``gatesim`` check was not run. ``straddled_set`` was run by hand on the flattened
synthesized and final netlists that sign-off made in run R4, with its cell models, from three
random starts and from all ones, and passed on both.

While the slot rules were read against the RTL, one more difference came up. The plan says that
after a discarded estimate set a pending set waits for a complete one, even with a zero code mask.
In ``rtl/tap_solver.sv`` a fresh pending set with a zero code mask is finished at the next cutoff
whatever the set-complete flag says. In a case that commits a zero mask after a discarded set,
not kept, the next slot went idle where the plan keeps its set. Neither the plan nor the
RTL was changed for it.
