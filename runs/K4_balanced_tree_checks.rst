Run K4: own checks on the balanced tree
=======================================

The flow of commit e557c96 rebuilt the tree of run K3 in the project's build folder (141 delay
cells, 863 hold buffers, setup 0.000 ns and hold +0.100 ns after repair, the same figures as K3).
Two of the project's checks then ran on its ``4_cts.odb`` with parasitics estimated from placement.

``make check-core_skew SKEW_DB=.../4_cts.odb``::

   PASS: clk_core arrival spread 0.423 ns over 12065 flip-flops at ss_100C_1v60 (6.200 to 6.623 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.278 ns over 12065 flip-flops at tt_025C_1v80 (3.485 to 3.764 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.213 ns over 12065 flip-flops at ff_n40C_1v95 (2.360 to 2.572 ns), limit 0.6 ns
   CORE SKEW PASS at ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

``make check-idle_power POWER_DB=.../4_cts.odb``, typical corner::

   Group               Idle (mW)    Load (mW)
   Sequential             5.5424      41.8699
   Combinational          0.9555      45.4219
   Clock                  7.4107      41.6915
   Macro                  9.8768      32.3530
   Total                 23.7820     161.3329
   PASS: idle standard-cell power is 10.8% of full load (13.909 of 128.983 mW), limit 15%

Idle power was 10.9% on the stock tree (run K2), so the delay cells ahead of the gates, which run in
idle, cost little. Both figures are estimates: placement parasitics, no routing, and the SRAMs'
typical-only Liberty. The scan shift check was not run on this netlist.
