Run B1: bench at six and at five lanes
======================================

The first synthesis gave about 5,100 cells a lane and about 86,000 cells in all at five lanes, twice
the plan's estimate of 38,000. ``LANES`` is therefore five, the smallest number that the
specification accepts and the one nearest the estimate. The bench was run at both counts with
``signoff run signoff/blencathra_eq.toml --only lock,design,bench``. The six-lane figures come from
the eleven runs made just before commit 9c39125 set five lanes, the five-lane ones from the eight
runs of commit 7d3e78f.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Six lanes
     - Five lanes
   * - ``bench_cycles_per_chip``
     - 19.5
     - 13.46
     - 15.97
   * - ``bench_stream2_latency_chips``
     - 48
     - 43.46
     - 45.19

The reference model's schedule estimate (``python3 -m model.estimate``) had given 37.8 chips of
latency at five lanes before the RTL. The RTL is slower because the despreader and the regenerator
gained pipeline stages when their timing was closed, and the regenerator now takes 12 cycles a chip.
The margin to 48 chips is 2.8 chips.

The eight runs take 31 to 36 seconds of simulation in all, under the 40 seconds that gate simulation
and mutants are sized for.
