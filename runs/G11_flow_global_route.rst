Runs G11 and G12: the flow's global route after the clock tree
===============================================================

Both runs are ``make finish`` on eight threads in the project's build folder, on the release RTL
(88,323 cells at synthesis, as run S4) and the placement of the closed-channel floorplan. Run G11
routes the stock tree (as run K2, 1,525 hold buffers) and run G12 the balanced tree of run K3, which
the flow reproduced to the last digit (141 delay cells, 863 hold buffers, setup 0.000 ns and hold
+0.100 ns after repair).

Three stops on the way
----------------------

The first global route kept dropping the tree's non-default rules, two or three clock nets at a time,
each after ten more rip-up rounds::

   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_smp
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_0_clk_eq_regs

After 45 minutes 18 of the 76 nets with a rule had lost it, and the run was stopped.
``flow/global_route.tcl`` now takes the rules off every net before the route (commit d2e5b3d), and
the route itself then took 6 minutes (G11).

The stock step then routes again after power recovery with ``global_route -end_incremental``. Every
call of ``global_route`` resets the allowance for congestion and the number of rounds, so that call
stopped on the overflow that the first route had been allowed to keep::

   global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

``flow/global_route.tcl`` now adds ``-allow_congestion`` to the stock step's incremental calls
(commit e557c96). G12 passed that point.

Antenna repair in ``flow/post_global_route.tcl`` then found 1,954 violations and inserted 283
jumpers and 5,508 diodes in its first of five rounds. The incremental route that follows each round
ran with ten congestion rounds over the whole block and had not ended after 20 minutes, so G12 was
stopped too. Repair now runs one round, and incremental routes three congestion rounds (commit
546c3cb)::

   [INFO GRT-0012] Found 1954 antenna violations.
   [INFO GRT-0302] Inserted 283 jumpers for 268 nets.
   [INFO GRT-0012] Found 1726 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 5508 diodes.

Overflow
--------

G11, stock tree::

   met1            375922        263483           70.09%            13 /  1 / 14287
   met2            412444        290781           70.50%             1 / 11 / 8028
   met3            376837        203194           53.92%             8 /  1 / 7244
   met4            237744        124956           52.56%             2 /  5 / 2400
   Total          1402947        882414           62.90%            24 / 18 / 31959

G12, balanced tree (pin access 762 s, route 396 s)::

   met1            375923        262728           69.89%            14 /  1 / 13924
   met2            412444        289979           70.31%             1 / 11 / 8316
   met3            376837        202272           53.68%             9 /  1 / 7405
   met4            237744        124937           52.55%             1 /  5 / 2200
   Total          1402948        879916           62.72%            25 / 18 / 31845

The balanced tree, with 662 fewer hold buffers, changes the overflow little. Both are above run G8
(24,628 on the older RTL), which kept the clock rules and ran many more rip-up rounds while dropping
them. The overflow still lies over the macro columns and in the channels, as in run G6. Not done:
the congestion map of these runs was not drawn, and the overflow was not split by region.

Timing
------

The flow's report of G12 at global route, with propagated clocks and parasitics from the global
route, gives a worst setup slack of -1.25 ns and a total of -76.91 ns at the slow corner, against
0.000 ns after the tree with placement parasitics. The clock's minimum period reads 14.59 ns. The
failing paths were not read in this run, and the flow does not repair timing at global route
(``SKIP_INCREMENTAL_REPAIR``), so they go to the repair of the routed block.

Run G14
-------

``make finish`` of commit 463f586 routed the tree of run K5 on the placement of run P8 (the FIFO
held above ``u_ws1``), without the channels' met1 region adjustment and without antenna repair::

   met1            394630        270248           68.48%             9 /  1 / 9187
   met2            412452        290938           70.54%             1 / 10 / 7092
   met3            376845        205876           54.63%             7 /  1 / 4203
   met4            237758        127827           53.76%             1 /  3 / 1451
   Total          1421685        894889           62.95%            18 / 15 / 21933

That is 31% below G12. The stock step's incremental route after power recovery passed. The session
ended while the flow was reporting the stage, so detailed routing was not reached, and the overflow
was not split by region.
