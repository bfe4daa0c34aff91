Run R1b: the whole sign-off run on the first pass, to its end
=============================================================

Run R1's whole sign-off run was stopped before its end. R1b ran it again on the same final files
(``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v`` of run R1, flow of commit 463f586 routed with
the settings of 9f061cb), with the configuration of commit 2d93f33::

   signoff run signoff/blencathra_eq.toml -j 5 --out build/signoff/whole_R1b

It took 4,418 s on five cores, beside the detailed route of run R2 on ten. DRC was the last check to
end. The tool's verdict::

   SIGNOFF FAIL blencathra_eq (not signed off): 17 passed; failed: power, parasitics, goals; open: grid,
   routing, antenna, ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
   levels, faults
   figures: bench_cycles_per_chip=15.97 bench_stream2_latency_chips=45.19 synth_cells=88323
   die_area_um2=4.6349e+06 core_area_um2=4.5034e+06 cell_area_um2=1.266e+06 wire_length_um=6.3291e+06
   power_mw=190.67 period_ns=13.333 setup_slack_ns=-2.51 hold_slack_ns=-0.66113 timed_endpoints=83476
   exceptions=22 excepted_endpoints=9630 max_delays_ns=53.333

The three checks under "failed" passed in full on this layout and failed only because their pending
rows were still listed (``nothing fails under the pending row ...: remove the row``), so the rows of
power, parasitics and goals are removed.

The checks that stay open, with the tool's figures (first items only; the full lines are in
``build/signoff/whole_R1b/report.json``)::

   OPEN  antenna      0 of 1 items passed, 667 s
           fail nets: 1148 nets break an antenna rule: cb_addr1[30] on met2 at u_win_gen/cb_addr1[18]$_DFFE_PP_/SCD (ratio 604.18, at most 400.00), ...
   OPEN  grid         5 of 7 items passed, 1421 s
           fail connected/VDD: 2 pins and shapes are cut off: g_lane[1].u_lane/u_imag/wire10632/VPWR, ...
   OPEN  electrical   16 of 28 items passed, 1666 s
           fail slew/func/ss_100C_1v60: 13301 pins over; worst g_lane[3].u_lane/u_shared/_568_/C 14.7 ns (at most 0.5), ...
           fail capacitance/func/ss_100C_1v60: 15 pins over; worst g_lane[2].u_lane/u_tree_i/_159_/X 550.6 fF (at most 353.4), ...
   OPEN  slack        56 of 66 items passed, 1670 s
           fail setup/func/ss_100C_1v60: -2.51 ns (at least 0), u_win_gen/lane_tap[35]$_DFF_P_/Q to g_lane[2].u_lane/sum_i[3]$_DFF_P_/D; 290 of 25677 endpoints miss, by 137.1 ns in all
           fail hold/func/ss_100C_1v60: -0.66113 ns (at least 0), u_slot_timer/rec_start_seq[31]$_DFFE_PN0P_/Q to u_eq_sched/tag[0]$_DFFE_PN0P_/SCD; 29 of 25658 endpoints miss, by 9.896 ns in all
   OPEN  ir           0 of 2 items passed, 2218 s
           error drop/VDD: VDD is not in one piece; see the check grid
   OPEN  lvs          6 of 11 items passed, 2790 s
           fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which belongs on layer 41/28, met3 fill, ... met5 fill, which belongs on layer 59/28
           fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 38281 faults at the macro's edge: a wire touches its inner met1 at (2110.95, 1938.45), ...
           fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 468 faults at the macro's edge: a wire touches its inner met2 at (1315.83, 1620.70), ...
           fail opens: 1 opens: g_lane[1].u_lane/u_imag/net10615 is in 2 pieces, ...
           fail shorts: 350 shorts: VDD [_02_/VPB (1103.77, 918.00)] with VSS [_02_/VNB (1103.77, 918.00)] with ...
   OPEN  clocks       26 of 33 items passed, 3118 s
           fail port_skew/func/ss_100C_1v60/clk_core: 1.2699 ns (at most 0.5), u_cb0/dout1[8]$_DFF_P_/CLK at 8.396, mean 7.126; 9 of 113 port registers over
           fail slew/func/tt_025C_1v80: 1052.3 ps (at most 150), u_win_gen/tap_active$_DFF_PN0_/CLK; 3 of 12650 pins over
   OPEN  routing      4 of 22 items passed, 3491 s
           fail rules/Metal_Spacing/met1: 4155 ... fail rules/Short/met1: 7689 ... fail shorts: 16253 shorts ...
   OPEN  drc          2 of 23 items passed, 4418 s
           fail rule/m1.2: 6806 of 'm1.2 : min. m1 spacing : 0.14um' ... fail rule/m2.2: 5254 ... fail rule/m1.7: 1617 ...
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for blencathra_eq: run once with --record, and commit it

Summed over their items, the deck's rules report 16,922 errors, and the router's rules on the
extracted wires 30,171, beside a list of 16,253 shorts.

Findings
--------

- **Fill on the wrong layers.** ``gds/wires`` finds no metal fill on the kit's fill layers. The GDS
  holds it in a cell ``blencathra_eq_DEF_FILL`` on layers 7/28, 9/28, 11/28 and 13/28, numbers that
  KLayout gives layers it cannot map. ORFS's ``objects/.../klayout.lyt`` of this run has no fill
  entries: the platform's ``config.mk`` sets ``KLAYOUT_TECH_FILE`` after the design's configuration
  is read, so the project's copy with the fill layers mapped was never used, and record R1's line
  that the fill was mapped was wrong. Reading a small DEF with a ``FILLS`` section through the
  project's copy of the technology gives ``met2.FILL (41/28)`` and ``met5.FILL (59/28)``. The
  Makefile now passes the copy on ORFS's command line at the finish stage and fails the stage if
  ORFS's own technology file does not map the fill (commit 2621294).
- **Wires inside the macros.** The 38,281 faults at the 512x32 macros' edges and the 468 at the
  256x32 macro most likely come from routes that cross the macros where global routing let
  its overflow through; this is read from the overflow map and was not traced wire by wire. In the global route of run G15 (the current flow), 3,508 of the 6,724 tracks of
  overflow in ``congestion.rpt`` lie in GCells of zero capacity, over ``u_cb2`` and ``u_cb1`` beside
  the channel between them (x 470 to 690 um, y 850 to 1,200 um). That channel takes the port-0 data
  edges of both macros: 144 pins (``din0``, ``dout0``, ``wmask0`` and two address bits of each port) along 683 um, whose wires all
  leave the channel through its 60 um mouth on the spine.
- The clock misses are those of run K5's tree, which the bounded balance has replaced; the hold
  misses and the 14.7 ns slews lie on nets that the router left open or shorted.

Not checked: the causes of the 350 LVS shorts one by one.
