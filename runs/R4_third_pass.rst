Run R4: the third pass to GDS, on the Liberty slew limit
========================================================

R4 took the global route of run G17 (standard cells held to their Liberty's 1.5 ns slew, 460 tracks
of overflow) through six rounds of the detailed router, fill and GDS, then ran the whole sign-off run
and the project's own checks. The flow is commit 514658b: the same as G17's with
``DETAILED_ROUTE_END_ITERATION = 5``. It predates the repair on the global routes of run G19, so its
timing was last repaired after the tree.

Detailed route
--------------

``make route NUM_CORES=11`` took 2 h 14 min, with 10 min of pin access first. The rounds shrink the
violations far faster than on G15's global route (run R2)::

   [INFO DRT-0199]   Number of violations = 85495.
   [INFO DRT-0199]   Number of violations = 53850.
   [INFO DRT-0199]   Number of violations = 50534.
   [INFO DRT-0199]   Number of violations = 15805.
   [INFO DRT-0199]   Number of violations = 6319.
   [INFO DRT-0199]   Number of violations = 3299.

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Violations at its end
     - Run R2, same round
   * - 0
     - 26 min
     - 85,495
     - 127,659
   * - 1
     - 24 min
     - 53,850
     - 91,233
   * - 2
     - 23 min
     - 50,534
     - 85,854
   * - 3
     - 26 min
     - 15,805
     - 49,326
   * - 4
     - 13 min
     - 6,319
     - -
   * - 5
     - 10 min
     - 3,299
     - -

The route has 5,426,538 um of wire and 849,000 vias. ``flow/drc_summary.py`` on the router's
report::

   3299 markers in build/flow/reports/sky130hd/blencathra_eq/base/5_route_drc.rpt
         1645  Short                        met1
         1005  Metal Spacing                met1
          328  Short                        met2
          199  Metal Spacing                met2
   Busiest 250 um squares (lower-left corner in um)
         1059  (   750,   1250)
          481  (  1250,   1500)
          368  (   750,   1500)
          363  (   750,   1000)
          274  (  1250,   1250)

The markers now lie north of the spine's middle: beside ``u_cb1``'s spine edge (x 750 to 1,000 um,
y 1,000 to 1,750 um) and below the east side of ``u_taps``. The spine beside ``u_rb0``, which held
8,960 of R2's markers, has 122 in its busiest square. The rounds were still falling by half when the
route stopped, so the rest is left to more rounds.

Finish
------

``make finish NUM_CORES=11`` took 10 min. The grid is whole (``PSM-0040 All shapes on net VDD are
connected``, and the same for VSS). ORFS's final report gives setup -1.71 ns and TNS -178.43 ns at the
slow corner with its own extraction, and 4.69 ns of slew on the worst pin,
``g_lane[4].u_lane/u_shared/_160_/Y``. Both follow from the skipped repair on the global routes,
which G19 adds.

Whole sign-off run
------------------

``signoff run signoff/blencathra_eq.toml -j 10 --record --out build/signoff/whole_R4``, on the
configuration of the branch, whose ``signoff/pending`` still held R2's rows. It took
63 min (DRC last, 3,644 s). The tool's lines::

   SIGNOFF FAIL blencathra_eq (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc,
   lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_chip=15.97 bench_stream2_latency_chips=45.19 synth_cells=88323
   die_area_um2=4.6349e+06 core_area_um2=4.5034e+06 cell_area_um2=1.1111e+06 wire_length_um=5.4265e+06
   power_mw=181.94 period_ns=13.333 setup_slack_ns=-2.3548 hold_slack_ns=-0.062807 ...

Passing with figures: ``ir`` with a drop of 0.50% on VDD and 0.47% on VSS (limit 3%), ``power`` at
181.9 mW, port register skew 0.308 ns at ss (limit 0.5), ``goals``, and ``runs/signoff.csv`` with
this run's 15 figures, now committed.

Open, with the tool's figures (condensed)::

   OPEN  routing      rules: Short met1 1,502, met2 308, met3 58, met4 11; Metal_Spacing met1 987, met2 192,
                      met3 36, met4 3; cut rules 11; fail shorts: 677 shorts
   OPEN  antenna      fail nets: 1198 nets break an antenna rule: cb_addr0[9] on met3 at u_cb1/wire9109/A
                      (ratio 1034.62, at most 400.00), ...
   OPEN  lvs          fail shorts: 195 shorts: VDD [_02_/VPB (1093.65, 961.52)] with VSS ...
   OPEN  slack        fail setup/func/ss_100C_1v60: -2.3548 ns (at least 0), u_tap_solver/phase[0]$_DFF_PN0_/Q
                      to u_tap_solver/tp_addr[6]$_DFF_PN0_/D; 752 of 25677 endpoints miss, by 403.1 ns in all
                      fail hold/func/ff_n40C_1v95: -0.062807 ns (at least 0), u_tap_solver/tp_wdata[15]$_DFFE_PP_/Q
                      to u_est_in/tp_din0[15]$_DFFE_PP_/D; 9 of 25658 endpoints miss, by 0.2987 ns in all
   OPEN  electrical   fail slew/func/ss_100C_1v60: 7579 pins over; worst g_lane[4].u_lane/u_shared/_160_/Y
                      5.003 ns (at most 1.49) ...
                      fail capacitance/func/ss_100C_1v60: 803 pins over; worst scan_in[12] 488.7 fF (at most 353.4)
   FAIL  clocks       fail slew/func/tt_025C_1v80: 321.26 ps (at most 150), u_est_in/buffer_words[72]$_DFFE_PP_/CLK;
                      4 of 12650 pins over
   OPEN  drc          11 rules fail, 995 errors in all: m1.2 768, m2.2 144, m3.2 26, m1.1 18, m1.7 18, ct.2 9,
                      m2.7 6, via.1a_b 2, via.2 2, m3.7 1, m4.2 1

``clocks`` is a new miss and has a pending row now. Against R2: DRC errors fall from 10,036 to 995,
the router's shorts from 14,819 to 677, LVS shorts from 1,179 to 195, and no wire lies inside a macro (4,159 on R2). Hold is met at
ss and tt and misses by 0.063 ns at ff on 9 endpoints (R2: 2, 12 and 28 endpoints at the three
corners). Setup is worse, -2.355 ns on 752 endpoints against -0.609 ns on 102. The worst path runs
through drivers at 1.5 to 1.9 ns of slew (``nor4_4``, ``clkbuf_1`` with fanouts of 8 to 10), which
the 1.5 ns limit now allows, and which no repair after the tree has seen with routed wires. Run G19
repairs on the global routes (setup -0.35 ns, TNS -0.88 ns there), and the routed database still
needs an ECO.

The worst setup path at ss, from the tool's ``setup.rpt`` (fanout, cap in fF, slew and delay in ns)::

   2  48.47 0.466 1.067  sky130_fd_sc_hd__sdfrtp_1   u_tap_solver/phase[0]
   1  84.57 1.837 1.634  sky130_fd_sc_hd__nor4_4
   8 104.85 1.922 1.546  sky130_fd_sc_hd__clkbuf_1
   3  18.96 1.090 1.014  sky130_fd_sc_hd__a211oi_1
  10  84.10 1.544 1.521  sky130_fd_sc_hd__clkbuf_1
  10  78.05 1.436 1.524  sky130_fd_sc_hd__clkbuf_1
  10  79.63 1.464 1.520  sky130_fd_sc_hd__clkbuf_1
   1   2.52 0.245 0.600  sky130_fd_sc_hd__o211ai_1   to u_tap_solver/tp_addr[6]

Own checks on the final files
-----------------------------

``make -k checks CHECK_JOBS=3 NUM_CORES=3`` beside the sign-off run, and the four-state reset once
more on ``6_final.v`` (``RESET_NETLIST``), since the check takes the synthesized netlist by default.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan_shift`` on ``6_final.v``
     - passes through all 16 chains (861 or 862 cycles over 301 or 302 bits)
   * - ``make check-reset_four_state``
     - passes on all 21 outputs, on the synthesized netlist and on ``6_final.v``; the scan output
       gates of run P10 hold ``scan_out`` low
   * - ``make check-core_skew`` with ``6_final.spef``
     - fails: 1.142 ns at ss (6.281 to 7.423 ns) and 0.750 at tt; passes at ff with 0.581 ns. The
       latest are ``u_est_in/buffer_words[72]`` at (1,010.6, 1,558.6) um, in the crowded spine below
       ``u_taps``, and ``u_taps``' read-data flops above it, all on the root branch (spread 0.793 ns);
       the earliest are ``u_win_gen``'s behind ``u_eq_gate``
   * - ``make check-idle_power`` with ``6_final.spef``
     - passes: idle standard-cell power 11.3% of full load (14.162 of 125.350 mW). The pins are now
       counted by their activity origin, 355,429 annotated and 4,072 not (1.1%), where
       ``report_activity_annotation`` had underflowed on R2
   * - ``make check-outline``
     - passes: die 1.132:1, core 1.136:1, utilization 45.0%, every pin on its edge

Not checked: the router's markers one by one, the causes of the 195 LVS shorts, and the timing of R4
after an ECO. R4's flow has no repair on the global routes and no antenna repair.
