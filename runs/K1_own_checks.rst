Run K1: the project's own checks on the placed block
===================================================

The checks of ``tests/checks/`` were first run on the databases that existed: the legalized and
repaired placement of the banded-channel floorplan (``3_4_place_resized.odb`` of commit fa05328, RTL
before the second review's rules) and the synthesized netlist. None has run on a clock tree or a
routed block yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - scan_shift
     - netlist written from the placed database, ``scan_chains.txt``
     - PASS: all 16 chains shift by their stated lengths (819, 818 for chains 1 to 13, 326, 259)
   * - reset_four_state
     - ``1_2_yosys.v`` before commit 2568ab0
     - FAIL: ``sym_last`` and ``sym_stream`` unknown in all 399 cycles after reset
   * - reset_four_state
     - ``1_2_yosys.v`` of run S3
     - PASS: 21 outputs known in every cycle after reset
   * - core_skew
     - placed database, no tree
     - FAIL, as it must without a tree (42.7 ns of spread at the slow corner)
   * - idle_power
     - placed database, parasitics estimated from placement, typical corner
     - FAIL: idle 18.92 mW against 86.09 mW at full load, 22.0% (limit 15%)
   * - outline
     - placed database, ``synth_units.txt``
     - PASS: die 1.122:1, core 1.126:1, utilization 45.0%, every pin on its edge

The four-state failure was a real fault and was fixed in the RTL (run B2). The idle power check ran
on the cases from before the second review's rules, whose idle window covered the two slots in which
the code mask was zero, and the solver solved the next active set in the second of them. Over the first idle slot alone, with no solve, idle is 9.66 mW, 11.3% of
full load. The clock gating bench of ``tests/gating/`` then showed why the solver costs so much: it
reports busy while it holds a finished set, so its gate stays open until the next slot start, for
48,729 cycles after a set was finished. The RTL now closes that gate while the solver only holds a
finished set (commit b34ad65), and over the idle slots of the new ``idle_active`` the solver's gate is
closed 69% of the time against 46% before, by the gating bench. The idle power check has not been
run again on a placed netlist of that RTL, and its window in the new case (slots 3 and 4) holds no
solve.

Each check's bad case was run once and was rejected: chain 3 given one flip-flop too many, a netlist
copy with the reset of the ``sym_valid`` flop tied off, one flip-flop cut from the clock and a
0.05 ns skew limit, the workload's activity taken as idle, and a die stretched to 1.5:1. The figures
are estimates: no clock tree, parasitics from placement, and the SRAMs' typical-only Liberty.

Core skew after the clock tree
------------------------------

``make check-core_skew`` on the clock-tree database of the closed-channel floorplan (run P5's
placement, ``4_cts.odb`` after the flow's tree and ``flow/post_cts.tcl``, parasitics estimated from
placement), over the 11,453 flip-flops on ``clk_core``::

   Branch                           Location (um)      Sinks  Earliest    Latest    Spread   Input
   root                             -                   1363     6.168     6.753     0.585       -
   u_clk_ctrl/u_eq_gate/u_cell      1133.9, 1001.0      2781     5.482     6.138     0.656   2.498
   u_clk_ctrl/u_out_gate/u_cell     1524.9, 527.7       2847     5.856     6.163     0.307   3.834
   u_clk_ctrl/u_rgn_gate/u_cell     1137.6, 1060.8      2466     4.776     5.608     0.831   2.219
   u_clk_ctrl/u_slv_gate/u_cell     1593.0, 1468.8      1996     5.626     5.970     0.344   3.120
   FAIL: clk_core arrival spread 1.977 ns over 11453 flip-flops at ss_100C_1v60 (4.776 to 6.753 ns), limit 0.6 ns

The spread is 1.977 ns at the slow corner, 1.136 ns at the typical and 0.774 ns at the fast one,
against 0.6 ns. The tree builder balanced each gated net on its own, so the ungated branch arrives up
to 1.1 ns after the regenerator's, and the regenerator's branch alone spreads 0.83 ns. The global
placer also moved the out and slv gates 500 um from the centre, toward their loads. The plan's tree,
with the gates at the centre and the branches balanced to one insertion delay, is still to be built.
The same tree met setup at the slow corner after repair (worst slack from -0.267 to +0.022 ns) and
took 1,352 hold buffers for 1,233 endpoints.

Run K2 repeats the skew check on the clock tree of run P7's placement (the release with the solver
gate fix, ``make finish`` in the project's build folder, commit 79af43a). After the tree,
``flow/post_cts.tcl`` repaired setup from -0.586 ns on 90 endpoints to 0.000 and hold on 1,563
endpoints with 1,525 buffers (hold slack 0.100 ns with the 0.1 ns margin, estimated parasitics)::

   Branch                           Location (um)      Sinks  Earliest    Latest    Spread   Input
   root                             -                   1404     6.517     6.814     0.297       -
   u_clk_ctrl/u_eq_gate/u_cell      1137.6, 998.2       2781     5.294     6.157     0.863   2.519
   u_clk_ctrl/u_out_gate/u_cell     1624.3, 535.8       2847     5.916     6.341     0.425   3.875
   u_clk_ctrl/u_rgn_gate/u_cell     1144.0, 1063.5      3025     4.780     5.381     0.601   2.247
   u_clk_ctrl/u_slv_gate/u_cell     1643.1, 1477.0      2008     5.253     5.900     0.646   2.944
   FAIL: clk_core arrival spread 2.033 ns over 12065 flip-flops at ss_100C_1v60 (4.780 to 6.814 ns), limit 0.6 ns

.. list-table::
   :header-rows: 1

   * - Corner
     - K1 (older RTL)
     - K2 (release)
   * - ss_100C_1v60
     - 1.977 ns
     - 2.033 ns
   * - tt_025C_1v80
     - 1.136 ns
     - 1.179 ns
   * - ff_n40C_1v95
     - 0.774 ns
     - 0.807 ns

The cause is the same as in K1: the branches behind the four root gates arrive up to 2 ns before
the ungated branch, and the out and slv gates sit 500 um east of the centre. ``make check-scan_shift``
on a netlist written from run P7's placement passes (all 16 chains, ``SCAN SHIFT PASS: 16 chains``),
and ``make check-outline`` on the same placement passes (die 1.132:1, core 1.136:1, utilization 45.0%, every pin on its edge).

``make check-idle_power`` on run P7's placement (the release with the solver gate fix and the new
cases, parasitics estimated from placement, no clock tree, typical corner) then passed::

   Standard cells        10.1011      87.0233
   PASS: idle standard-cell power is 11.6% of full load (10.101 of 87.023 mW), limit 15%
   IDLE POWER PASS

The window is slots 3 and 4 of ``idle_active``, in which no solve runs. The figure leaves out the
clock tree, which the target includes, so it is an estimate until the check runs on the tree or the
final database.

The same check on run K2's clock-tree database (``POWER_DB`` set to ``4_cts.odb``, parasitics
estimated from placement) includes the tree::

   Clock                  7.5440      41.3613
   Standard cells        14.0486     128.7660
   PASS: idle standard-cell power is 10.9% of full load (14.049 of 128.766 mW), limit 15%
   IDLE POWER PASS

The tree's root branch and the gate inputs keep running in idle and give 7.5 mW of the 14.0 mW. The
figures rest on placement parasitics and the SRAMs' typical-only Liberty; the final netlist with
extracted parasitics has not been judged.
