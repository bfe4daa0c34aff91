Run K5: the balanced tree on the placement with the FIFO hold
=============================================================

``make finish`` of commit 463f586 built the clock tree on the placement of run P8, in which the
soft-symbol FIFO sits in the rows above ``u_ws1``. The balance of ``flow/clock_balance.tcl`` did not
reach its window there. Its own report, at ss with the flow's 5% late derate::

   Before balance: 12065 clk_core flip-flops from 5.024 to 6.713 ns, spread 1.689 ns, 0 delay cells
   Branch round 2: 12065 clk_core flip-flops from 5.690 to 6.731 ns, spread 1.041 ns, 4 delay cells
   Leaf round 1: 506 delay cells ahead of leaf buffers and 1 ahead of early flip-flops below 6.331 ns, 0 swapped for faster ones
   Leaf round 1: 12065 clk_core flip-flops from 6.086 to 7.323 ns, spread 1.238 ns, 511 delay cells
   Leaf round 3: 12065 clk_core flip-flops from 6.245 to 7.323 ns, spread 1.078 ns, 680 delay cells
   After balance: 12065 clk_core flip-flops from 6.245 to 7.323 ns, spread 1.078 ns, 680 delay cells

The first leaf round pushed the latest flip-flop from 6.73 to 7.32 ns, although no cell may take a
flip-flop past the latest, and the later rounds then aimed at the new latest. Setup was repaired to
+0.003 ns and hold to +0.100 ns with 861 hold buffers. ``make check-core_skew`` on ``4_cts.odb``,
placement parasitics::

   u_clk_ctrl/u_eq_gate/u_cell      1135.3, 992.8       2781     5.987     6.993     1.006   2.661
   6.993 ns  u_win_gen/tap_active$_DFF_PN0_/CLK     u_clk_ctrl/u_eq_gate/u_cell at 1100.3, 1988.3 um
   FAIL: clk_core arrival spread 1.006 ns over 12065 flip-flops at ss_100C_1v60 (5.987 to 6.993 ns), limit 0.6 ns
   FAIL: clk_core arrival spread 0.639 ns over 12065 flip-flops at tt_025C_1v80 (3.359 to 3.998 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.483 ns over 12065 flip-flops at ff_n40C_1v95 (2.274 to 2.757 ns), limit 0.6 ns

The latest flip-flops are on the eq branch at the north edge beside ``u_taps``. The balance is
therefore not robust to a change of placement: the overshoot of its first leaf round, which run K3
did not show, has to be found and the round bounded before the tree can be trusted. Not checked in
this run: which delay cell caused the overshoot, and idle power on this tree.
