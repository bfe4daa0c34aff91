Runs P5 to P7: placement on the closed-channel floorplan
========================================================

``make place`` of commit c038660 (the floorplan of the release, with the RTL from before the second
review's rules, 86,327 cells at synthesis) on 8 threads: global placement, the read-data flops and
port buffers moved beside their pins (the cells on the port nets, which are the buffers that
port buffering inserts, not the flops behind them), repair_design, detailed placement and ``flow/repair_place.tcl``.
The global placer's minimum feasible density was 0.70, against 0.63 on the banded floorplan and a
target of 0.6. Detailed placement moved every cell on the first pass (no failures), and the repair
hook took 52 seconds::

   Iter | Removed | Resized | Inserted | ... |   WNS   | StTNS | ... | Worst
      0*|       0 |       0 |        0 | ... |  -0.086 |  -0.1 | ... | u_regenerator/acc_q\[15\]$_DFF_P_/D
   final|       2 |       3 |        0 | ... |   0.048 |   0.0 | ... | u_regenerator/acc_q\[15\]$_DFF_P_/D
   worst slack max -0.04
   tns max -0.04

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 (banded floorplan, hook alone)
     - P5
   * - Setup WNS at ss_100C_1v60, ideal clocks
     - -0.01 ns
     - -0.04 ns
   * - Setup TNS
     - -0.02 ns
     - -0.04 ns
   * - HPWL after detailed placement
     - 4.55 m
     - 4.47 m
   * - Design area (cells and macros)
     - 3,679,371 um2
     - 3,670,645 um2

The last 0.04 ns came back with legalization after repair, on one endpoint in the regenerator. This
is within 5% of the period (0.67 ns).

Run P6 is the same ``make place`` on the release RTL (commit 03488f6, 88,595 cells and 916,101 um2
at synthesis, core widened to keep 45%). The global placer again reported a minimum feasible density
of 0.70, and after repair and legalization::

   Design area 3699850 um^2 82% utilization.
   worst slack max 0.06
   tns max 0.00

so setup at the slow corner is met with ideal clocks, with 1,232,830 um2 of standard cells.

Run P7 is ``make place`` of commit 79af43a (the release with the solver gate fix, 88,323 cells and
915,792 um2 at synthesis) on 4 threads, in the project's own build folder. Repair started from a
worse global placement and ended at the same place::

   0*   ... |   -3.225 |  -20.1 |  -53.5 |  108 | g_lane\[1\].u_lane/sum_q\[1\]$_DFF_P_/D
   final ... |   0.082 |    0.0 |    0.0 |    2 | u_regenerator/acc_q\[48\]$_DFF_P_/D
   Design area 3699210 um^2 82% utilization.
   worst slack max -0.09
   tns max -0.09

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
     - P7
   * - RTL
     - before the second review
     - release
     - release with the solver gate fix
   * - Setup WNS, ideal clocks
     - -0.04 ns
     - +0.06 ns
     - -0.09 ns
   * - Setup TNS
     - -0.04 ns
     - 0
     - -0.09 ns
   * - Standard-cell area after placement
     - 1,203,625 um2
     - 1,232,830 um2
     - 1,232,190 um2

All three are within 5% of the period (0.67 ns). The 0.09 ns that legalization gives back after
repair is on two regenerator endpoints.
