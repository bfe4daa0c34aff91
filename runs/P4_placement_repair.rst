Runs P3 and P4: placement at 45% and setup repair
==================================================

Run P3 placed the netlist of run S2 (adders left to ABC's speed script, 86,327 cells, 897,954 um2) on
the core sized for 45% utilization. Global placement took 67 to 81 seconds, ``repair_design`` 26
minutes and detailed placement 6. The flow's report of the detailed placement::

   detailed place report_wns
   wns max -1.67
   detailed place report_tns
   tns max -23.43

Only 34 endpoints missed: 13 in the regenerator's multiply-accumulate, 16 in the solver's column
counters and 5 in one lane's accumulator. The worst path crosses from the regenerator's product to
its adder tree through 13 ``buf_1`` wire buffers (3 ns), because global placement ran without its
timing-driven loop (run P1) and ``repair_design`` only buffers for slew and capacitance.

The flow had no setup repair before the clock tree. ``flow/repair_place.tcl`` now runs after
detailed placement: ``repair_timing -setup`` with a 0.1 ns margin, detailed placement of what moved,
and ``global_connect``. Run P4 is that script alone on the database of run P3, with the slow corner
loaded. It took 31 seconds::

   [INFO RSZ-0094] Found 36 endpoints with setup violations.
   [INFO RSZ-0059] Removed 7 buffers.
   [INFO RSZ-0040] Inserted 7 buffers.
   [INFO RSZ-0051] Resized 46 instances: 46 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   worst slack max -0.01
   tns max -0.02

.. list-table::
   :header-rows: 1

   * - Figure at ss_100C_1v60, ideal clocks
     - P3
     - P4
   * - Worst setup slack
     - -1.67 ns
     - -0.01 ns
   * - Total negative slack
     - -23.43 ns
     - -0.02 ns
   * - Design area, macros included
     - 3,679,371 um2
     - 3,679,518 um2

After scan replacement, port buffers and ``repair_design``, the standard cells take 1,212,516 um2, 61%
of the area that the macros leave. The whole flow has not yet been rerun with the hook in place, and
nothing after placement has run on this netlist: hold, the clock tree and routing are open.
