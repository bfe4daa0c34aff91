Run R7: the post-route ECO on R6's routed database
==================================================

R7 is the first run of the ``eco`` stage to its end on this design. Synthesis, floorplan, placement,
the clock tree, the global route and the detailed route are run R6's (their input hashes did not
change), so R7 starts from R6's ``5_3_fillcell.odb`` and ends with ``make finish``. The stage ran at
commit 853eb26 with ``make eco NUM_CORES=12``; finish, the whole sign-off run, revision B and the own
checks followed it in one script.

Two steps were added to the stage before the run, each for a cause read in R6's sign-off run:

- ``flow/eco_clock.tcl`` puts a ``clkbuf_16`` beside the leaf buffer of each SRAM clock pin that
  hangs more than 300 um from it, and beside each clock port whose loads lie more than 300 um away.
  In R6 the clk0 pin of ``u_rb0`` hung 628 um from ``clkbuf_leaf_173_clk_rgn``, whose three other
  loads had 322 ps of clock slew at tt (limit 150), and the ``clk_core`` port drove 441.9 fF
  (limit 353.4) to the root buffers at the die centre. Every other SRAM clock pin was within 224 um.
  The step added four buffers (``u_rb0``'s clk0, ``clk_core``, ``clk_reg`` and ``clk_smp``),
  legalized them alone, and the tree is held from there on.
- ``flow/eco_slew.tcl`` buffers, beside the driver, each net that ``repair_design`` leaves over the
  slew limit. In R6 the worst slews were on nets that no timing path reaches, such as
  ``g_lane[1].u_lane/u_real/_147_/Y``, an ``xnor2_1`` placed 750 um from its two loads (4.6 ns on
  placement parasitics); ``report_checks -unconstrained`` finds no path through it, and
  ``repair_design`` left all 84 such pins as they were. On R6's database the step took them to 0
  with 30 buffers on placement parasitics.

First attempt, with an antenna round (R7a)
------------------------------------------

The first run (commit d241482) had ``ECO_ANTENNA_ROUNDS = 3``. After the repair and the detailed
route (4,228 violations, below), ``check_antennas`` still found the same 1,173 nets, and one round of
``repair_antennas -allow_congestion`` took 63 s::

   [INFO GRT-0012] Found 1173 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 4550 diodes.
   ECO antenna repair moved 0 cells, whose nets are routed afresh
   [INFO DRT-0199]   Number of violations = 105057.

The router's first round after the diodes found 105,057 violations, against 4,228 before them, so the
run was stopped in its second round. Commit 853eb26 set ``ECO_ANTENNA_ROUNDS = 0``, and the stage
was run again from the start. This is the third attempt at the antennas on this layout that failed:
the global-route round of R6 did not end in 55 minutes, E1's ECO did not reach its end, and R7a's
diodes swamped the router.

The ECO
-------

The stage's own lines (``5_4_eco.log``, ``5_4_eco_report.log``)::

   ECO figures 5_4_eco_before: setup WNS -0.868 ns TNS -42.433 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 151, hold endpoints 0, slew pins 328, capacitance pins 16
   ECO clock buffers: 4 added
   [INFO RSZ-0034] Found 203 slew violations.
   [INFO RSZ-0036] Found 21 capacitance violations.
   [INFO RSZ-0039] Resized 157 instances.
   [INFO RSZ-0038] Inserted 30 buffers in 78 nets.
   ECO slew buffers: 75 added on nets that repair_design left over the limit
   ECO figures after repair_design: setup WNS -0.694 ns TNS -31.528 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 121, hold endpoints 0, slew pins 0, capacitance pins 0
   ECO figures after setup repair: setup WNS 0.000 ns TNS 0.000 ns (slow), ...
   [INFO RSZ-0032] Inserted 19 hold buffers.
   ECO cells: 169 added, 271 resized, 0 moved, 0 removed
   Clock tree held: 2433 cells and 2436 nets as routed
   ECO nets: 1187 stripped for rerouting
   [INFO DRT-0199]   Number of violations = 23847.
   [INFO DRT-0199]   Number of violations = 11252.
   [INFO DRT-0199]   Number of violations = 10148.
   [INFO DRT-0199]   Number of violations = 6622.
   [INFO DRT-0199]   Number of violations = 5129.
   [INFO DRT-0199]   Number of violations = 4228.
   Took 2751 seconds: detailed_route ... -droute_end_iter 5 -verbose 1
   [INFO ANT-0002] Found 1173 net violations.
   ECO figures 5_4_eco_after: setup WNS -3.214 ns TNS -159.689 ns (slow), hold WNS -0.041 ns TNS -0.312 ns (fast), setup endpoints 150, hold endpoints 14, slew pins 308, capacitance pins 23

The figures after repair come from extracted wires for the nets that the ECO did not touch and from
Steiner estimates for those that it did. All of them read zero. Once the 1,187 nets had been routed
again in the congested spine and the block extracted, setup was 2.3 ns worse than before the ECO,
hold missed on 14 endpoints, and 308 pins were over the slew limit and 23 over their capacitance
limit. The worst path starts at ``u_regenerator/operand_i[9]``, whose Q drives 0.449 pF (limit
0.194) at 3.48 ns of slew. ``scan_en_buffer_93``, which the ECO sized up from ``buf_4`` to ``buf_6``
so that its nets were routed afresh, drives 0.791 pF (limit 0.495). The estimates that the repair
relies on do not hold on this route: nets routed again through the spine come back much longer than
their Steiner trees. The ECO did take the router's violations from 6,294 to 4,228, in six more rounds
of the detailed router.

The cause points to the next change of the stage. It strips the wires of every net on a resized cell,
as well as on new cells, so most of the 1,187 nets only had a cell sized up on them; keeping those
wires and letting the router mend the pins would route far fewer nets again. Repair should also
work on the nets' extracted wires where the stage keeps them, and a second round of repair on the
routed result would see the long routes. Neither was run.

Stage times at 12 threads, from the files' times and the log's own lines: the whole stage 58 min 18 s,
of which extraction of both corners before it 1 min 36 s, ``repair_design`` 50 s, setup repair 33 s,
hold repair 7 s, the incremental global route 1 min 36 s, the detailed route 45 min 51 s (pin access
6 min 27 s), and extraction and report after it 3 min 7 s. Finish took 8 min 56 s.

The router's 4,228 markers by ``flow/drc_summary.py``: met1 shorts 1,765, met2 shorts 917, met1
spacing 737, met2 spacing 475, met3 shorts 201, met3 spacing 87, and 2,227 of them in the three
250 um squares of the spine beside ``u_cb1`` (x 750 to 1,000 um, y 1,000 to 1,750 um).

Whole sign-off run
------------------

``signoff run signoff/blencathra_eq.toml -j 8 --record --out build/signoff/whole`` ran at commit
853eb26 on R7's final database in 58 min 31 s, beside revision B's build and the own checks, and
wrote ``runs/signoff.csv``::

   OPEN  antenna      0 of 1 items passed, 368 s
   OPEN  electrical   10 of 28 items passed, 1001 s
   OPEN  slack        59 of 66 items passed, 1015 s
   OPEN  clocks       30 of 33 items passed, 1490 s
   OPEN  routing      4 of 16 items passed, 1681 s
   OPEN  lvs          8 of 11 items passed, 2093 s
   OPEN  drc          3 of 13 items passed, 3492 s
   SIGNOFF OPEN blencathra_eq (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The 22 that pass are lock, design, size, bench, structure, coverage, equiv, crossings, grid,
parasitics, corners, placement, macros, power, gatesim, exceptions, constrained, sdc, ir, mutants,
rtl and goals. Each open item is in ``signoff/pending`` with its figure. The deck's 971 errors are in
10 rules: m1.2 573, m2.2 304, m3.2 38, m2.7 18, m1.7 14, m1.1 10, m4.2 5, m3.1 4, m3.7 3 and ct.2 2.

.. list-table:: R7 against R6, whole sign-off run and own checks, extracted parasitics
   :header-rows: 1

   * - Figure
     - R6 (route stage)
     - R7 (after the ECO)
   * - Setup at ss, func (ns)
     - -0.868 on 151 endpoints
     - -3.214 on 150 endpoints (TNS -159.7)
   * - Hold, worst corner (ns)
     - met everywhere
     - -0.041 at ff on 14 endpoints, all into ``u_rb0``'s din0
   * - Pins over the slew limit at ss, tt, ff
     - 328, 32, 6
     - 308, 93, 57
   * - Pins over their capacitance limit at ss
     - 16 (worst the ``clk_core`` port)
     - 20 (worst ``u_regenerator/operand_i[9]``'s Q, 449.4 fF)
   * - Router violations
     - 6,294
     - 4,228
   * - Nets breaking an antenna rule
     - 1,173
     - 1,173
   * - DRC errors
     - the deck had not ended
     - 971 in 10 rules
   * - LVS shorts; wires at SRAM edges
     - 276; 3
     - 170; 16
   * - Clock slew at tt (ps)
     - 322 at four pins
     - 274 at two pins (``u_est_in/buffer_words[92]``)
   * - Core clock arrival at ss (ns)
     - 5.649 to 6.282
     - 4.830 to 5.455
   * - Core skew at ss, tt, ff (ns)
     - 0.632, 0.385, 0.284
     - 0.626, 0.357, 0.261
   * - Idle power, own check
     - not finished
     - 10.8% of full load (13.894 of 128.753 mW), pass
   * - Scan shift, four-state reset, outline
     - pass, pass, not run
     - pass (16 chains), pass (21 outputs), pass
   * - Cell area (um2, ORFS's design area less the macros), wire length (um, the router's)
     - 1,164,495, 5,558,193
     - 1,167,561, 5,628,541

The clock buffers at the ports took the core clock's arrival at ss down by about 0.8 ns, since the
port's ``buf_4`` driving cell no longer drives the 1.2 mm wire to the root. Hold at ``u_rb0``'s data
pins rests on the SRAM's typical-only view. The own checks (``make -k checks``) ran on R7's final
files beside the sign-off run and took 49 minutes; core skew failed at ss, so make ended with status 2.

Next steps read from this run: route again only the nets whose pins changed or moved, keep the wires
of cells sized in place, run the repair once more on the routed result's own extraction, and put the
SRAM clock buffers in the tree stage (with ``u_taps``'s clk0, whose 150 um wire makes its leaf the
latest at ss), where the balance sees them.

Revision B on R7
----------------

``make revb NUM_CORES=4`` ran on R7's final database beside revision A's sign-off run, from 21:50 to
22:29 (39 min 9 s): pins, repair and the incremental global route in 3 min 46 s, the detailed route in
25 min 12 s (pin access most of it, the one router round 5 min 29 s), then ORFS's finish and GDS.
Its own lines (``eco_1_3.log``, ``eco_4_route.log``)::

   Moved 40 soft-symbol pins to the north edge from 1592.98 to 2276.08 um and stripped their nets
   Longest soft-symbol port net 72.53 um, sym_data[5] to output8093
   Port paths at revision B's budgets before repair
     sym_ready                  -0.093      0.314
   Repair added 0 cells, resized 1 and moved 0
   Port paths after repair
     est inputs                  3.515      0.180
     est_ready                   4.246      0.570
     sym_ready                   0.088      0.314
     sym outputs                 3.292      0.287
   [INFO GRT-0014] Routed nets: 42
   [INFO DRT-0199]   Number of violations = 4451.
   0 soft-symbol nets break an antenna rule

``make signoff-revb NUM_CORES=4 SIGNOFF_JOBS=4`` then took 64 min 17 s::

   PASS  frozen       4 of 4 items passed, 906 s
   PASS  sdc          31 of 31 items passed, 2703 s
   SIGNOFF FAIL blencathra_eq_eco (not signed off): 23 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: rebuilt, levels, faults

The failed items had no row under revision B's name in ``signoff/pending`` when the run started, so
the verdict is FAIL rather than OPEN; the rows were added from this run. ``record`` failed because
``runs/signoff.csv`` had no row for ``blencathra_eq_eco``; a run with ``--record`` was started for it
(below). Revision B inherits revision A's open items, and adds one of its own: the ``sym_ready`` port
path, whose repair read +0.088 ns on estimates, misses by up to 1.551 ns on 12 endpoints in
``u_sym_out`` once routed, because its resized driver ``u_sym_out/_1224_`` drives 552 fF (limit
330.5). The deck finds 981 errors (revision A: 971), LVS 185 shorts (170) and 17 wires at SRAM
edges (16), one of them at ``u_ws1``'s north-east corner beside the new pins. ``frozen`` passes:
the clock tree, the logic, the outline and the port list are revision A's. The ``sdc`` check's
port-budget items do not name the ports; its input and output delay items hold in every mode at
every corner, and the func mode's effective constraints carry 6.7 ns on ``est_data`` (for example
``set_input_delay 6.7 -max`` on ``est_data[0]``).

The own checks on revision B (``make -k checks-revb``, 44 minutes): pin edges, ECO count (1 cell
resized of revision A's, 0.00% against 3%), port budgets (35 ``est_*`` ports at 6.7 ns, 40 ``sym_*``
at 7.3 ns), scan shift (16 chains), four-state reset (21 outputs), idle power (10.8%, 13.894 of
128.764 mW) and the outline pass; core skew fails at ss with revision A's 0.626 ns, since the tree
is the same.

Release run of revision A (R7r)
-------------------------------

``signoff run signoff/blencathra_eq.toml --release -j 4 --out build/signoff/release_a`` ran at
commit 853eb26 on R7's final database, from 23:03 to 00:07 (63 min 53 s)::

   FAIL  mutants      1 of 2 items passed, 3820 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL blencathra_eq (not signed off): 22 passed; failed: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

A release counts only the main testbench for mutants (``runs/M7_main_bench_gating.rst``), and every
open item fails at a release. ``record`` passes: the run's figures lie within 2% of the
``runs/signoff.csv`` that the whole run wrote. The release run of revision B was not made.

A second whole run of revision B, ``signoff run signoff/blencathra_eq_eco.toml ... -j 6 --record
--out build/signoff/revb_record``, ran from 23:38 to 00:31 (53 min 23 s) and wrote revision B's rows
to ``runs/signoff.csv``. It gives the same 23 passes and the same seven failed items, with ``record``
not applicable; it was started seconds before revision B's rows went into ``signoff/pending``, so
its verdict is still SIGNOFF FAIL, and no run has yet read those rows.
