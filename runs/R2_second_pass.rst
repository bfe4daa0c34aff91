Run R2: the second pass to GDS and its whole sign-off run
==========================================================

R2 took the global route of run G15 (placement P9, tree K7; flow of commit c6c7a80) through the
detailed router, fill and GDS, then ran the whole sign-off run and the project's own checks. The flow
of the route and finish stages is commit fa38c7a: four rounds of the detailed router
(``DETAILED_ROUTE_END_ITERATION = 3``) on ten threads, no antenna repair, and the GDS streamed with
the project's KLayout technology. It predates the scan output gates (run P10) and the demand-sized
west channels (run G16).

Detailed route
--------------

.. list-table::
   :header-rows: 1

   * - Round
     - Time
     - Violations at its end
     - Run R1, same round
   * - 0
     - 34 min
     - 127,659
     - 170,043
   * - 1
     - 33 min
     - 91,233
     - 130,414
   * - 2
     - 35 min
     - 85,854
     - 131,289
   * - 3
     - 59 min
     - 49,326
     - 88,778

With pin access (11 min), the route took 2 h 41 min (``5_2_route`` 10,424 s). It left 5,917,885 um
of wire and 928,601 vias. ``flow/drc_summary.py`` on the router's report::

   20141 markers in build/flow/reports/sky130hd/blencathra_eq/base/5_route_drc.rpt
       5897  Short                        met1
       5485  Metal Spacing                met1
       3062  Metal Spacing                met2
       3032  Short                        met2
   Busiest 250 um squares (lower-left corner in um)
       6099  (  1500,    250)
       2861  (  1250,    250)
       1198  (   750,   1250)
       1093  (  1000,   1500)
       1062  (   500,    750)

8,960 of the 20,141 markers lie in the spine beside ``u_rb0`` (x 1,250 to 1,750 um, y 250 to
500 um), where ``u_despreader``'s nets overflowed the global route too. The rows below the columns,
which held most of R1's markers, have none.

Finish
------

``make finish NUM_CORES=10`` took 10 min. The grid is whole (``PSM-0040 All shapes on net VDD are
connected``, and the same for VSS). The GDS (205 MB) holds the metal fill on the kit's fill layers
41/28, 34/28, 51/28 and 59/28. ORFS's final report gives wns -0.37 ns and tns -6.66 ns.

Whole sign-off run
------------------

``signoff run signoff/blencathra_eq.toml -j 10 --record --out build/signoff/whole_R2``, on the
configuration of the branch, whose ``signoff/pending`` still listed rows that R1b had shown to pass.
It took 67 min (DRC last, 4,045 s). The tool's lines::

   SIGNOFF FAIL blencathra_eq (not signed off): 17 passed; failed: grid, power, ir, parasitics, clocks,
   goals, record; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt,
   levels, faults
   figures: bench_cycles_per_chip=15.97 bench_stream2_latency_chips=45.19 synth_cells=88323
   die_area_um2=4.6349e+06 core_area_um2=4.5034e+06 cell_area_um2=1.2458e+06 wire_length_um=5.9179e+06
   power_mw=187.53 period_ns=13.333 setup_slack_ns=-0.6087 hold_slack_ns=-0.096437 ...

The seven checks under "failed" passed in full and failed only on stale pending rows (``nothing fails
under the pending row ...: remove the row``); their rows are removed. Among them:

- ``ir``: drop 0.510% on VDD (9.17 mV at ``u_taps/u_macro``) and 0.489% on VSS, limit 3%, fed only
  at the 40 feed points of ``signoff/power_sources.toml``.
- ``clocks``: port register skew 0.309 ns at ss on ``clk_core`` (limit 0.5), clock slew 106 ps at tt
  (limit 150), in every mode.
- ``record``: ``runs/signoff.csv`` holds this run's 15 figures.

Open, with the tool's figures::

   OPEN  antenna      fail nets: 1041 nets break an antenna rule: arr_seq[5] on met3 at u_slot_timer/_1616_/A0 (ratio 844.13, at most 400.00), ...
   OPEN  slack        fail setup/func/ss_100C_1v60: -0.6087 ns (at least 0), u_regenerator/operand_new[1]$_DFF_P_/Q to u_regenerator/acc_i[37]$_DFF_P_/D; 102 of 25677 endpoints miss, by 21.19 ns in all
                      fail hold/func/ss_100C_1v60: -0.017423 ns (at least 0), u_despreader/delay2_q[0][0]$_DFFE_PP_/Q to g_lane[0].u_lane/sum_i[37]$_DFF_P_/SCD; 2 of 25658 endpoints miss
                      fail hold/func/tt_025C_1v80: -0.096437 ns ...; 12 of 25658 endpoints miss
                      fail hold/func/ff_n40C_1v95: -0.090898 ns ...; 28 of 25658 endpoints miss
   OPEN  electrical   fail slew/func/ss_100C_1v60: 14566 pins over; worst g_lane[3].u_lane/u_shared/_803_/A 6.394 ns (at most 0.5), ...
                      fail capacitance/func/ss_100C_1v60: 15 pins over; worst clk_smp 805.2 fF (at most 353.4), u_despreader/_14959_/X 288.9 fF (at most 187.7)
   OPEN  routing      rules: Short met1 10,629, met2 4,757, met3 1,725, met4 515; Metal_Spacing met1 6,717, met2 3,366, met3 1,111, met4 331; fail shorts: 14819 shorts
   OPEN  lvs          fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 3548 faults at the macro's edge: a wire touches its inner met1 at (511.21, 1245.42), ...
                      fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 611 faults at the macro's edge: ...
                      fail shorts: 1179 shorts: VDD [_02_/VPB (1078.93, 942.48)] with VSS [_02_/VNB (1078.93, 942.48)] with ...
   OPEN  drc          16 rules fail, 10,036 errors in all: m1.2 5864, m2.2 2634, m3.2 732, m1.7 375, m2.7 121, m4.2 104, ct.2 70, m1.1 61, ...

Against R1b: DRC 10,036 errors (16,922), LVS faults at the macros' edges 4,159 (38,749), the fill now
on its layers, LVS opens none (1), setup -0.609 ns (-2.51), hold at ss -0.017 ns (-0.661). LVS shorts
rose to 1,179 (350) and the router's shorts to 14,819 (16,253 in R1b), after four rounds against six.

Own checks on the final files
-----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan_shift`` on ``6_final.v``
     - passes through all 16 chains
   * - ``make check-reset_four_state`` on ``6_final.v``
     - fails: 15 of 21 outputs, the ``scan_out`` pins that the gates of run P10 would hold low; the
       five control outputs pass
   * - ``make check-core_skew`` with ``6_final.spef``
     - fails: 0.941 ns at ss (6.156 to 7.096 ns), 0.610 at tt; passes at ff with 0.445 ns. The latest
       are ``u_cb3``'s read-data flops in the rows below it (on the root branch, 7.096 ns at ss), the
       earliest the solver's behind ``u_slv_gate`` (6.156 ns)
   * - ``make check-idle_power``
     - cannot judge: OpenROAD's ``report_activity_annotation`` on the final database prints
       ``unannotated 18446744073708976556`` (2^64 less 575,060) beside 954,068 annotated pins, and the
       check stops on it (``FAIL: activity annotates 954068 pins and leaves 1.84467e+19``). The idle
       run's power report itself read 24.4 mW
   * - ``make check-outline``
     - passes: die 1.132:1 (2290.34 x 2023.68 um), core 1.136:1, utilization 45.0%, every pin on its
       edge. ``make checks`` had stopped at the core skew failure, so it was run on its own; the
       Makefile's ``signoff`` target now runs the checks with ``-k``

Not checked: the causes of the LVS shorts one by one, why the router's shorts rose against R1's sixth
round, and the idle power ratio on the final files.
