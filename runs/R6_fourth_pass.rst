Run R6: the fourth pass to GDS, with the SRAM clock pins off the tree
=====================================================================

R6 is the first pass with the flow of run R5: the clock tree is built without the nine SRAMs' clock
pins, which are then hung on leaf buffers of their own clocks, every port has a ``buf_4`` beside its
pin, repair holds slew and capacitance to 80% of their limits, ``clkbuf_1`` is kept off data nets,
and the global routes are repaired for slew, setup and hold. R5 itself stopped at its global route
when the machine was restarted, and its build folder was lost, so R6 ran the same flow again from the
sources. Its flow is that of commit 31c2639. Everything ran at eight threads up to the global route,
and the detailed route at twelve.

Placement and the tree
----------------------

The global placer sees the rows that it may fill as 72.8% taken before any repair::

   [INFO GPL-0019] Utilization:                    72.837 %

The floorplan's 45% counts the closed channels and the rows below the macro columns as free area,
and the placer does not. Repair after placement resized 2,867 cells and added 1,571 buffers for
2,959 slew and 131 capacitance violations, 222 port buffers were moved beside their pins, and 294
cells were moved off the macro columns.

Without the SRAM clock pins the tree builder makes no macro tree, so the root branch carries no
delay buffers. Each SRAM clock pin was hung on the nearest leaf net of its own clock, 14 to 628 um
from that net's driver (the longest at ``u_rb0``). On placement parasitics at ss::

   Before balance: 12065 clk_core flip-flops from 4.877 to 5.918 ns, spread 1.041 ns, 0 delay cells
   After balance: 12065 clk_core flip-flops from 5.364 to 5.947 ns, spread 0.584 ns, 963 delay cells

Insertion at ss fell from R4's 6.3 to 7.4 ns to 5.4 to 5.9 ns, above the 3 ns aimed at. The clock
enters at the south edge and runs about 1 mm to the root gates at the centre, and from there the
tree spans a 2.3 by 2.0 mm die with 12,065 core flip-flops, and the balance adds its delay cells
on top of the earliest leaves. The balance stops at 0.584 ns because it only delays the earliest leaves, and
the latest leaves lie in the spine below ``u_taps``. After the tree, repair closed setup (+0.008 ns
on estimated wires) and added 552 hold buffers.

Global route
------------

The first global route overflows in the spine and at the column ends as in R5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1425267        778502           54.62%             8 / 11 / 767
   [INFO GRT-0018] Total wirelength: 7319202 um

Repair on the global routes resized 698 cells and added 169 buffers for 798 slew and 45 capacitance
violations, took setup from -0.639 ns on 129 endpoints to -0.008 ns on one
(``u_regenerator/acc_q[20]``), and added 89 hold buffers. The stage's own report then reads
``wns max -0.04`` and ``tns max -0.10``.

Antenna repair at global route did not end. One round found 1,811 violations, added 432 jumpers for
371 nets and 6,877 diodes, and its incremental route then ran for 55 minutes on one thread without
finishing, in ``grt::FastRouteCore::getCongestionNets`` called from ``GlobalRouter::updateDirtyRoutes``
(read with gdb). That run was stopped. The global route was run again without the repair (run R6n,
29 min 24 s), and antennas are now only checked there::

   [INFO ANT-0002] Found 1207 net violations.
   [INFO ANT-0001] Found 1566 pin violations.

The detailed route starts from R6n's global route, with its overflow, because the three attempts at
the overflow (runs G20, G21 and G22) all made it worse, and because a routed database is needed for
the post-route ECO and revision B.

Detailed route
--------------

``make route NUM_CORES=12`` took 2 h 15 min (8,063 s), with 6 min 33 s of pin access. The six
rounds end at 6,294 violations, against run R4's 3,299 on G17's global route::

   [INFO DRT-0199]   Number of violations = 93961.
   [INFO DRT-0199]   Number of violations = 59658.
   [INFO DRT-0199]   Number of violations = 56578.
   [INFO DRT-0199]   Number of violations = 22500.
   [INFO DRT-0199]   Number of violations = 10006.
   [INFO DRT-0199]   Number of violations = 6294.

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Violations at its end
     - Run R4, same round
   * - 0
     - 19 min
     - 93,961
     - 85,495
   * - 1
     - 17 min
     - 59,658
     - 53,850
   * - 2
     - 23 min
     - 56,578
     - 50,534
   * - 3
     - 32 min
     - 22,500
     - 15,805
   * - 4
     - 18 min
     - 10,006
     - 6,319
   * - 5
     - 17 min
     - 6,294
     - 3,299

The route has 5,558,193 um of wire and 866,640 vias. ``flow/drc_summary.py`` on the router's
report::

   6294 markers in build/flow/reports/sky130hd/blencathra_eq/base/5_route_drc.rpt
         2886  Short                        met1
         1406  Metal Spacing                met1
         1134  Short                        met2
          580  Metal Spacing                met2
          156  Short                        met3

   Busiest 250 um squares (lower-left corner in um)
         1236  (   750,   1250)
         1095  (   750,   1500)
          645  (   750,   1000)

As in R4, half of the markers (2,976) lie in the spine beside ``u_cb1``, at x 750 to 1,000 um and
y 1,000 to 1,750 um. R6's global route has 767 tracks of overflow against G17's 460, and its rounds
start from more violations and end with about twice as many.

Finish
------

``make finish NUM_CORES=12`` took 13 min, 11 min 49 s of it in ORFS's final report. On ORFS's own
extraction of the final layout at ss, that report reads setup ``wns max -0.41`` and ``tns max
-8.55``, no hold violation, 191 pins over their slew limit and 8 over their capacitance limit.

Sign-off and own checks
-----------------------

The whole sign-off run (``signoff run signoff/blencathra_eq.toml -j 9 --record``, at commit 2d47825
on this build) and ``make -k checks`` ran side by side from 17:34. The sources and most layout checks
pass: lock, design, size, structure, bench, coverage, equiv, gatesim, crossings, mutants, placement,
grid, macros, parasitics, corners, power, ir, sdc, constrained and exceptions. Hold passes in every
mode at every corner. The tool's lines for what stays open::

   OPEN  antenna      0 of 1 items passed, 971 s
   OPEN  electrical   16 of 28 items passed, 1921 s
   OPEN  slack        65 of 66 items passed, 1926 s
   OPEN  clocks       30 of 33 items passed, 2432 s
   OPEN  routing      4 of 19 items passed, 2812 s
   OPEN  lvs          8 of 11 items passed, 2988 s
           fail setup/func/ss_100C_1v60: -0.8678 ns (at least 0), u_despreader/third_phase[0]$_DFFE_PP_/Q to
           u_despreader/delay1_i[20]$_DFFE_PP_/D; 151 of 25677 endpoints miss, by 42.43 ns in all
           fail slew/func/tt_025C_1v80: 322.28 ps (at most 150), u_regenerator/rb_addr0[3]$_DFFE_PP_/CLK; 4 of
           12650 pins over

.. list-table:: R6 against R4, whole sign-off run and own checks
   :header-rows: 1

   * - Figure
     - R4
     - R6
   * - Setup at ss, func (ns)
     - -2.355 on 752 endpoints
     - -0.868 on 151 endpoints
   * - Hold, worst corner (ns)
     - -0.063 at ff
     - met everywhere
   * - Pins over the slew limit at ss, tt, ff
     - 7,579, 63, 8
     - 328, 32, 6
   * - Pins over their capacitance limit at ss
     - 803
     - 16
   * - Nets breaking an antenna rule
     - 1,198
     - 1,173
   * - LVS shorts
     - 195
     - 276
   * - Clock slew at tt (ps)
     - 321 at four pins
     - 322 at four pins
   * - Core skew at ss, tt, ff (ns)
     - 1.142, 0.750, 0.581
     - 0.632, 0.385, 0.284
   * - Scan shift on the final netlist
     - 16 chains pass
     - 16 chains pass

The worst capacitance is now the ``clk_core`` port itself (441.9 fF against 353.4), which drives the
1 mm wire to the root gates. Where the clock pins over the slew limit and the shorts lie against the
router's markers was not read. Setup misses only at ss in the functional mode. The ECO stage, which
repairs on extracted wires (run E1), had taken setup to 0 on estimated wires before its detailed
route was stopped.

The idle power check did not finish before the end of the session, because the bench of the
290,274-cell final netlist was still simulating, so R4's 11.3% is the last figure. ``signoff run
--release`` was started beside the whole run and stopped after nine checks, with antenna already
failing, so that the whole run had the machine.
