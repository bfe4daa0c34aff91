Run G18: more of met1 and met2 kept for pin access
==================================================

G17's global route left met1 at 54% and met2 at 61% of their capacity, with the platform's layer
adjustments raised to 0.3 and 0.25. The detailed router's violations on runs R1 and R2 were mostly
met1 and met2 spacing and shorts, so G18 kept more of both layers for pin access: 0.45 on met1 and
0.35 on met2, with met3 and met4 at 0.1 as before. It ran ``make grt NUM_CORES=4`` from G17's tree with
only these two lines of ``flow/global_route.tcl`` changed from commit b1244fb. The change was not kept.

.. list-table::
   :header-rows: 1

   * - Layer
     - G17 overflow (tracks)
     - G18 overflow (tracks)
   * - met1
     - 46
     - 305
   * - met2
     - 209
     - 1,829
   * - met3
     - 114
     - 506
   * - met4
     - 91
     - 1,040
   * - Total
     - 460
     - 3,680

The demand moved up to met3 and met4 and overflowed met2, whose vertical tracks bind in the spine.
The stage was stopped after the route's report, and the adjustments stay at 0.3, 0.25, 0.1 and 0.1.
