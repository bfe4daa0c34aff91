Run R1: the first pass to GDS
=============================

The first pass took the global route of run G14 (flow of commit 463f586, placement P8, tree K5) through
the detailed router, fill and GDS. It is a dirty layout on purpose. The route started with 21,933
tracks of global overflow, because the point was to take the whole flow and sign-off through once, not
to get a clean layout. Detailed routing ran with the settings of commit 9f061cb (six rounds, no
antenna repair), on eight threads.

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Violations at its end
   * - 0
     - 33 min
     - 170,043
   * - 1
     - 35 min
     - 130,414
   * - 2
     - 36 min
     - 131,289
   * - 3
     - 68 min
     - 88,778
   * - 4
     - 59 min
     - 75,808
   * - 5
     - 49 min
     - 70,891

With pin access, the router took 4 h 41 min. From round 3 on, it mostly ran on one thread, held by a
few workers in the worst regions. It left 6,329,067 um of wire and 949,050 vias. ``check_antennas``
after the route found 1,148 nets over their ratio.

The router's report lists 20,245 markers, fewer than its count of violations. ``flow/drc_summary.py``
sorts them by type and place::

   20245 markers in build/flow/reports/sky130hd/blencathra_eq/base/5_route_drc.rpt
       4083  Short                        met1
       3528  Metal Spacing                met3
       3306  Short                        met3
       3053  Metal Spacing                met1
       2494  Short                        met2
       2286  Metal Spacing                met2
       1133  Metal Spacing                met4

   Busiest 250 um squares (lower-left corner in um)
       6345  (  1500,      0)
       4530  (   500,      0)
       2816  (  1750,      0)
       2722  (   250,      0)
       1022  (   500,    750)

16,466 of the 20,245 markers lie in the lowest 250 um of the die: the rows below ``u_cb3`` and
``u_rb0`` and the south edges of those macros. These are the rows that run G13 named as the main
cause of the overflow, and that the flow has closed to placement since run P9. The next group, 1,580
markers, lies between 750 and 1,250 um up the west column, about the channel between ``u_cb2`` and
``u_cb1``.

Fill, reports and GDS
---------------------

Fill, the final reports and the GDS were run as ORFS's ``do-finish`` and ``do-gds`` steps on
``5_route.odb``. The project's ``make finish`` had started ORFS's own ``finish`` target after the
route, and that target's file-date rules found the floorplan scripts newer than their results,
because the flow changes of runs K6 and P9 had been merged into the same checkout while the route ran.
It began the floorplan again and was stopped in global placement, before it reached the routed
database. It rewrote the floorplan and early placement results in the build and the scan chain
report, which was put back from a copy of the P8 build. The own checks below read that copy.

The final report stopped after it had written ``6_final.odb``, ``6_final.v`` and ``6_final.spef``,
because the grid check found one repair buffer of the south rows off the VDD grid::

   [WARNING PSM-0039] Unconnected instance g_lane\[1\].u_lane/u_imag/wire10632/VPWR at location (445.277um, 62.255um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The GDS (207 MB) was streamed with ORFS's stock KLayout technology, not the project's copy, so the
metal fill went to layers that the kit does not use (found in run R1b).

Whole sign-off run
------------------

``signoff run signoff/blencathra_eq.toml -j 10 --out build/signoff/whole_R1`` was started on the
final database, netlist and GDS at 21:50 and was still running when this record was committed, with
routing, parasitics, slack, electrical rules, power and the decks outstanding. It was stopped
before its end, so it gives no verdict. These are the tool's lines for the checks that it had finished (the
rows of ``signoff/pending`` have been brought in line with them)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 5 s
   FAIL  size         2 of 3 items passed, 48 s
           fail pending/*: nothing fails under the pending row blencathra_eq:size: remove the row
   PASS  bench        13 of 13 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 134 s
   FAIL  structure    6 of 7 items passed, 139 s
           fail pending/*: nothing fails under the pending row blencathra_eq:structure: remove the row
   FAIL  placement    4 of 5 items passed, 370 s
           fail pending/*: nothing fails under the pending row blencathra_eq:placement: remove the row
   FAIL  equiv        6 of 7 items passed, 391 s
           fail pending/*: nothing fails under the pending row blencathra_eq:equiv: remove the row
   OPEN  antenna      0 of 1 items passed, 449 s
           fail nets: 1148 nets break an antenna rule: cb_addr1[30] on met2 at u_win_gen/cb_addr1[18]$_DFFE_PP_/SCD (ratio 604.18, at most 400.00), ...
   FAIL  crossings    10 of 11 items passed, 454 s
           fail pending/*: nothing fails under the pending row blencathra_eq:crossings: remove the row
   OPEN  grid         5 of 7 items passed, 872 s
           fail connected/VDD: 2 pins and shapes are cut off: g_lane[1].u_lane/u_imag/wire10632/VPWR, ...
           fail connected/VSS: 2 pins and shapes are cut off: g_lane[1].u_lane/u_imag/wire10632/VGND, ...
   FAIL  gatesim      16 of 17 items passed, 969 s
           fail pending/*: nothing fails under the pending row blencathra_eq:gatesim: remove the row
   FAIL  macros       11 of 12 items passed, 1161 s
           fail pending/*: nothing fails under the pending row blencathra_eq:macros: remove the row
   PASS  mutants      2 of 2 items passed, 1223 s
   OPEN  ir           0 of 2 items passed, 1358 s
           error drop/VDD: VDD is not in one piece; see the check grid
           error drop/VSS: VSS is not in one piece; see the check grid
   FAIL  corners      15 of 16 items passed, 1370 s
           fail pending/*: nothing fails under the pending row blencathra_eq:corners: remove the row
   FAIL  exceptions   3 of 4 items passed, 1829 s
           fail pending/*: nothing fails under the pending row blencathra_eq:exceptions: remove the row
   OPEN  clocks       26 of 33 items passed, 1830 s
           fail port_skew/func/ss_100C_1v60/clk_core: 1.2699 ns (at most 0.5), u_cb0/dout1[8]$_DFF_P_/CLK at 8.396, mean 7.126; 9 of 113 port registers over
           fail slew/func/tt_025C_1v80: 1052.3 ps (at most 150), u_win_gen/tap_active$_DFF_PN0_/CLK; 3 of 12650 pins over
           fail port_skew/func/tt_025C_1v80/clk_core: 0.73263 ns (at most 0.5), u_cb0/dout1[8]$_DFF_P_/CLK at 4.565, mean 3.832; 6 of 113 port registers over
           (and the same port skew and slew in shift and capture)
   FAIL  constrained  26 of 27 items passed, 1830 s
           fail pending/*: nothing fails under the pending row blencathra_eq:constrained: remove the row
   FAIL  sdc          31 of 32 items passed, 1831 s
           fail pending/*: nothing fails under the pending row blencathra_eq:sdc: remove the row
   FAIL  rtl          7 of 8 items passed, 2079 s
           fail pending/*: nothing fails under the pending row blencathra_eq:rtl: remove the row

Each FAIL above is a check that passed on the final files, whose pending row had to go. The rows of
size, structure, placement, equivalence, crossings, gate simulation, macros, corners, exceptions,
constraints, SDC and RTL are removed, so that those checks now pass on this layout. Antennas, the
grid, the drop and the clocks stay open with their figures. The clock misses come from the tree of
run K5, with the late split buffer at ``u_win_gen/tap_active``.

Own checks on the final files
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-outline``
     - passes: die 1.132:1 (2290.34 x 2023.68 um), core 1.136:1, utilization 45.0%, every pin on its edge
   * - ``make check-scan_shift`` on ``6_final.v``
     - passes through all 16 chains
   * - ``make check-core_skew`` with ``6_final.spef``
     - fails: 2.004 ns at ss, 1.255 at tt, 0.934 at ff
   * - ``make check-idle_power``
     - started at 22:10 and still building its bench when this record was committed
   * - ``make check-reset_four_state`` on ``6_final.v``
     - fails: 15 of the 16 ``scan_out`` pins are X in all 399 cycles after reset, the five control
       outputs and ``scan_out[13]`` pass (on the synthesized netlist, where ``scan_out`` is tied low,
       every output passes, run K1)

The core skew fails on the eq branch, whose latest flip-flop is ``u_win_gen/tap_active`` at 8.551 ns
against 6.547 ns for the earliest, the split buffer that K5's balance put beside its driver. The
bounded balance of run K6 is the fix, and on the current placement it gives 0.380 ns with placement
parasitics (run K7).

Not checked
-----------

- Routing, parasitics, slack, electrical, power, DRC, LVS, goals and the record, since the whole
  run did not finish.
- Idle power on the final files, and why the ends of 15 scan chains stay unknown after reset.
- The flow of this layout is no longer the current one: placement, tree and global route have since
  changed (runs K6, P9, K7, G15). This layout shows the flow through GDS and sign-off and where it
  breaks, and it is not a candidate for release.
