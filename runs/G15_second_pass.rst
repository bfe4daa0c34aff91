Runs K7 and G15: the tree and global route on the closed south rows
===================================================================

The flow of commit c6c7a80, which holds the bounded balance of run K6 and the placement changes of
run P9, built the clock tree and the global route on the P9 placement with ``make grt NUM_CORES=6``.
The placement was taken over from the P9 build, since the flow inputs of placement are the same.

The balance reached its window in two leaf rounds and took nothing back::

   Leaf round 2: 0 delay cells swapped for faster ones and 0 taken back, latest flip-flop at 6.757 ns against 6.797
   After balance: 12065 clk_core flip-flops from 6.358 to 6.757 ns, spread 0.399 ns, 517 delay cells

Repair after the tree started at -0.164 ns on 17 endpoints, all in the regenerator's accumulator,
and ended at +0.011 ns. It found 890 hold endpoints and inserted 812 hold buffers. ``make
check-core_skew`` on ``4_cts.odb`` with placement parasitics::

   PASS: clk_core arrival spread 0.380 ns over 12065 flip-flops at ss_100C_1v60 (6.057 to 6.437 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.251 ns over 12065 flip-flops at tt_025C_1v80 (3.401 to 3.652 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.205 ns over 12065 flip-flops at ff_n40C_1v95 (2.289 to 2.494 ns), limit 0.6 ns

The global route took 24 minutes and left 6,999 tracks of overflow, a third of G14's::

   met1            395227        234867           59.43%             5 /  1 / 1608
   met2            412455        271774           65.89%             1 /  7 / 3440
   met3            376848        197922           52.52%             4 /  1 / 1018
   met4            237766        126651           53.27%             1 /  6 / 933
   Total          1422296        831214           58.44%            11 / 15 / 6999
   [INFO GRT-0018] Total wirelength: 7881780 um

The stage's report gives setup -0.54 ns and TNS -17.65 ns at the slow corner with global-route
parasitics, and ``check_antennas`` finds 1,055 nets over their ratio. Antenna repair is still left
out while the route overflows.

.. list-table::
   :header-rows: 1

   * - Figure
     - G14 (placement P8, tree K5)
     - G15 (placement P9, tree K7)
   * - Core skew at ss, tt, ff (ns)
     - 1.006, 0.639, 0.483
     - 0.380, 0.251, 0.205
   * - Hold buffers
     - 861
     - 812
   * - Overflow (tracks)
     - 21,933
     - 6,999
   * - Wirelength (um)
     - not recorded
     - 7,881,780
   * - Antenna nets
     - 1,954 (G12)
     - 1,055

A detailed route of this database was started at eight threads. Its first round ended with 127,659
violations after 35 minutes, against 170,043 in the first pass (run R1), and the route was stopped in
its second round, because it could not reach GDS in the time that was left and run R1 needed the
cores. The database of G15 stays in the build cache.

Not checked: the overflow of G15 by region (the probe of P9 put 91% of its overflow in and beside the
channel between ``u_cb2`` and ``u_cb1``), the timing paths at global route beyond the worst, idle
power and scan shift on this tree, and the slew of the tree builder's wire into the split buffer
beside ``u_win_gen/tap_active``, which was 0.688 ns at ss in run K6.
