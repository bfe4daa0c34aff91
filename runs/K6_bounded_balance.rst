Run K6: bounded clock balance on the placement with the FIFO hold
==================================================================

The tree stage alone was run again at commit cef1fd0 (``make cts NUM_CORES=3``) on ``3_place.odb``
of run P8, the placement that run K5 started from. The stage took 13 min 0 s on 3 threads, 412 s of
it in ``flow/post_cts.tcl``. Core skew is ``make check-core_skew`` on the new ``4_cts.odb`` with
parasitics estimated from placement.

Cause of the overshoot
----------------------

The tree was rebuilt up to ``flow/post_cts.tcl`` and saved, and the balance of K5 was replayed on
that snapshot with a check after every round. The snapshot reproduced the K5 log to the last digit.
One cell made the overshoot. ``u_win_gen/tap_active`` (1,100, 1,988 um) hangs directly from the
H-tree buffer ``clkbuf_5_15__f_clk_eq_regs`` at 935, 1,142 um, which also feeds late leaf buffers,
so the first leaf round moved the flip-flop onto a split buffer of its own. The split buffer was
placed beside the driver, and a ``clkbuf_4`` then drove the 1,000 um of wire that the ``clkbuf_16``
had driven. The flip-flop went from 6.216 to 7.323 ns at ss (5% late derate), and it was the only
flip-flop of the round past the previous latest of 6.731 ns. The round learned that delay for every
later split, as the K5 log shows::

   Leaf round 1: 506 delay cells ahead of leaf buffers and 1 ahead of early flip-flops below 6.331 ns, 0 swapped for faster ones
   Delay cells ahead of a split: sky130_fd_sc_hd__clkbuf_4 1.108
   Leaf round 1: 12065 clk_core flip-flops from 6.086 to 7.323 ns, spread 1.238 ns, 511 delay cells

No leaf delay cell and no change of load or slew on a sibling took a flip-flop past the latest. The
arrivals also agree with the check, because the balance measures with the derate and the check
without it (7.323 / 1.05 is 6.974 ns, against 6.993 ns in the check after repair). The later rounds
still aimed at 6.731 ns, with the floor at 6.331 ns in every round, but only leaf cells were checked
for overshoot, so the split stayed and the spread stayed at 1.078 ns.

The replay showed two smaller losses. The two delay cells ahead of the rgn gate were measured on top
of each other at the gate, and the legalizer after repair pulled them 12 um apart, which made the
whole rgn branch 0.083 ns later (``u_regenerator/difference[6]`` from 6.731 to 6.814 ns). In
addition, 1,297 flip-flops on 131 leaves stayed up to 0.04 ns below the floor, since a leaf within
the tolerance of the floor was not raised again.

Fix
---

``flow/clock_balance.tcl`` now bounds every round. After a round it measures again, and every cell
of the round that took a flip-flop past the ceiling is swapped for a faster cell or taken back, then
the balance measures once more. A late flip-flop with no cell of the round above it blames the cells
of the round that hang from a net of its path. A driver whose cell was swapped or taken back keeps a
cap on the delay it can take in later rounds. The ceiling is the latest flip-flop before the balance
plus the 0.04 ns tolerance for the branch rounds, and the latest after the branch rounds plus 0.04 ns
for the leaf rounds. Besides the bound:

- A split buffer is placed at the middle of its flip-flops, not beside the driver, and its delay is
  not learned, because it depends on the length of the wire ahead of it.
- The balance legalizes before every measurement, so the delays it learns are those of the legal
  positions.
- Every leaf below the floor is raised, however little.

The balance log of K6::

   Before balance: 12065 clk_core flip-flops from 5.024 to 6.713 ns, spread 1.689 ns, 0 delay cells
   Branch round 2: 12065 clk_core flip-flops from 5.705 to 6.739 ns, spread 1.034 ns, 4 delay cells
   Leaf round 1: 550 delay cells ahead of leaf buffers and 1 ahead of early flip-flops below 6.339 ns
   Leaf round 1: 0 delay cells swapped for faster ones and 0 taken back, latest flip-flop at 6.755 ns against 6.779
   Leaf round 3: 12065 clk_core flip-flops from 6.340 to 6.755 ns, spread 0.415 ns, 798 delay cells
   After balance: 12065 clk_core flip-flops from 6.340 to 6.755 ns, spread 0.415 ns, 798 delay cells

The 798 cells are 4 ahead of the gates, 791 ahead of leaf buffers and 3 splits, one of them beside
``tap_active``. Repair after the balance::

   final |      11 |      19 |        7 |      0 |    15 |    +0.0% |    0.007 |        0.0 |        0.0 |      0 | g_lane\[2\].u_lane/carry_q\[20\]$_DFF_P_/D
   [INFO RSZ-0046] Found 886 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 866 hold buffers.

``make check-core_skew``::

   PASS: clk_core arrival spread 0.412 ns over 12065 flip-flops at ss_100C_1v60 (6.038 to 6.450 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.272 ns over 12065 flip-flops at tt_025C_1v80 (3.377 to 3.649 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.215 ns over 12065 flip-flops at ff_n40C_1v95 (2.276 to 2.490 ns), limit 0.6 ns
   CORE SKEW PASS at ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - K5
     - K6
   * - Core skew at ss_100C_1v60
     - 1.006 ns
     - 0.412 ns
   * - Core skew at tt_025C_1v80
     - 0.639 ns
     - 0.272 ns
   * - Core skew at ff_n40C_1v95
     - 0.483 ns
     - 0.215 ns
   * - Latest flip-flop in the balance (ss, derated)
     - 7.323 ns
     - 6.755 ns
   * - Delay cells
     - 680
     - 798
   * - Setup after repair
     - +0.003 ns (from -0.454, 50 endpoints)
     - +0.007 ns (from -0.533, 61 endpoints)
   * - Hold after repair, endpoints, buffers
     - +0.100 ns, 902, 861
     - +0.100 ns, 886, 866
   * - Worst balance cell output slew at tt_025C_1v80
     - 0.520 ns (the split ahead of ``tap_active``)
     - 0.091 ns
   * - Tree stage
     - 11 min 48 s on 8 threads
     - 13 min 0 s on 3 threads

Each step was first tried on the snapshot, with the repair of ``flow/post_cts.tcl`` after it. The
skew at ss of the middle steps is the balance's own figure without derates, which matched the check
to the last digit where both were run.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - 9c0d332
     - rounds bounded, split beside its flip-flops
     - 0.502 ns
     - 0.291 ns
     - 0.218 ns
   * - 01c7c08
     - legalized before every measurement
     - 0.484 ns
     - not run
     - not run
   * - 24f0202
     - split delay not learned, leaf ceiling from the branch rounds
     - 0.457 ns
     - not run
     - not run
   * - cef1fd0
     - every leaf below the floor raised
     - 0.412 ns
     - 0.272 ns
     - 0.215 ns

To see the bound catch the failure of K5 by itself, the final script was also run on the snapshot
with the split buffers put back beside their drivers::

   clkbalance_38120196 (clkbuf_4 ahead of clkbuf_5_15__f_clk_eq_regs) for u_win_gen/tap_active$_DFF_PN0_ at 7.341 ns: taken back
   Leaf round 1: 0 delay cells swapped for faster ones and 1 taken back, latest flip-flop at 6.739 ns against 6.779
   clkbalance_65720472 (clkbuf_4 ahead of clkbuf_5_19__f_clk_eq_regs) for u_taps/dout1\[23\]$_DFF_P_ at 7.160 ns: taken back

The latest flip-flop stayed at 6.754 ns, but ``tap_active`` was left at 6.231 ns and the spread
without derates was 0.498 ns before repair, so it is the placement of the split buffers that brings
the skew below 0.45 ns, and the bound that keeps a wrong one from raising the latest.

Before the leaf ceiling of 24f0202, the bound took back two split cells for flip-flops that were
0.001 and 0.002 ns past a ceiling only 0.014 ns above the latest. Neither flip-flop was behind a
split, and their rise was of the size that legalization alone gives.

Not checked
-----------

The figures rest on placement parasitics, and global route has not been run on this tree. In the
final run the bound swapped or took back nothing. Its take-back has been seen at work only in the
trials above, and its swap for a faster cell not at all. The wire from ``clkbuf_5_15__f_clk_eq_regs``
to the split buffer beside ``tap_active`` is the tree builder's own and reaches it with a slew of
0.688 ns at ss and 0.462 ns at tt, over the 0.5 ns limit at ss, as it reached the flip-flop in K5.
The 118 extra delay cells run in idle, and neither the idle power check nor the scan shift check was
run on this netlist.
