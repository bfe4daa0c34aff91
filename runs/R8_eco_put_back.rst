Run R8: the post-route ECO with far-moved cells put back
========================================================

R8 is the second post-route ECO on run R6's routed database. Synthesis to detailed route are R6's
(their input hashes did not change), so the stage starts again from R6's ``5_3_fillcell.odb``. It ran
at commit d376b70 with ``make eco NUM_CORES=12``, and finish, revision B, the sign-off runs, the own
checks and the hand-off views followed it.

Cause and change
----------------

R7's ECO read zero on its estimates, and after routing setup was 2.3 ns worse than before it. A
comparison of R6's and R7's databases showed why. The legalizer, with every unchanged cell locked,
found no room beside many resized cells in the spine and moved them. Of the 271 resized cells, 90
moved more than 5 um and 45 more than 15 um, ``u_despreader/_14943_`` (``mux4_2`` to
``mux4_4``) 150 um and ``scan_en_buffer_93`` 45 um. Their nets came back from the router much longer.
``u_regenerator/operand_i[9]``, whose flop was sized up and moved 28 um, went from 92 to 439 fF.

Commit d376b70 made two changes to the stage:

- After each legalization, every resized cell that moved more than ``ECO_MAX_DISPLACEMENT`` (5 um)
  gets its old master and place back, and the block is legalized again until none does. Setup and
  hold are then repaired again, for at most ``ECO_PLACE_ROUNDS`` (3) rounds.
- ``ECO_CLOCK_PINS`` gives ``u_taps``'s clk0 its own clock buffer beside its leaf. The pin hangs
  150 um from ``clkbuf_leaf_20_clk_core_regs``, whose registers were the latest of the core clock at
  ss in R7, where core skew missed by 0.026 ns.

The ECO
-------

The stage's own lines (``5_4_eco.log``, ``5_4_eco_report.log``)::

   ECO figures 5_4_eco_before: setup WNS -0.868 ns TNS -42.433 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 151, hold endpoints 0, slew pins 328, capacitance pins 16
   ECO clock buffers: 5 added
   ECO slew buffers: 75 added on nets that repair_design left over the limit
   [INFO RSZ-0040] Inserted 41 buffers.
   [INFO RSZ-0051] Resized 114 instances: 114 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 22 hold buffers.
   ECO put back 90 resized cells that the legalizer moved more than 5 um (farthest 149.88 um)
   ECO put back 2 resized cells that the legalizer moved more than 5 um (farthest 36.32 um)
   ECO put back 0 resized cells that the legalizer moved more than 5 um (farthest 0.00 um)
   ECO figures after legalization, round 1: setup WNS 0.000 ns TNS 0.000 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 0, hold endpoints 0, slew pins 0, capacitance pins 0
   ECO figures after legalization, round 2: setup WNS 0.000 ns TNS 0.000 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 0, hold endpoints 0, slew pins 0, capacitance pins 0
   ECO cells: 173 added, 179 resized, 0 moved, 0 removed
   ECO nets: 919 stripped for rerouting
   [INFO DRT-0199]   Number of violations = 24055.
   [INFO DRT-0199]   Number of violations = 12045.
   [INFO DRT-0199]   Number of violations = 10917.
   [INFO DRT-0199]   Number of violations = 7756.
   [INFO DRT-0199]   Number of violations = 6378.
   [INFO DRT-0199]   Number of violations = 5336.
   [INFO ANT-0002] Found 1177 net violations.
   ECO figures 5_4_eco_after: setup WNS -4.401 ns TNS -112.728 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 112, hold endpoints 0, slew pins 157, capacitance pins 14

Putting back 92 cells cost the estimates nothing, so the second round found nothing to repair. The
ECO routed 919 nets again, against R7's 1,187, and hold, slew and capacitance came out better than
R7's. Setup did not: the worst path, ``u_regenerator/operand_new[0]`` to ``acc_q[40]``, runs
through ``u_regenerator/g_product[0].u_product/_1613_``, an ``a222oi_1`` whose net now carries
0.116 pF at 5.9 ns of slew (4.88 ns of delay). Eleven nets grew by more than 0.1 pF, against 18 in
R7, and the largest growths are on nets that the ECO did not touch, such as ``cb_dout1[61]`` (296 to
751 fF). The router's rounds rip up and reroute every net in a marker region, and in the spine, where
the global route overflows, the nets it routes again come back longer. The router ended with 5,336
violations, against R7's 4,228, in the same squares of the spine.

Stage times at 12 threads: the whole stage about 64 min, of which repair and legalization about
3 min, the incremental global route 35 s, and the detailed route 53 min 34 s (pin access 5 min
53 s). Finish took 9 min 44 s.

The router's 5,336 markers by ``flow/drc_summary.py``: met1 shorts 2,330, met1 spacing 1,112, met2
shorts 1,095, met2 spacing 522, met3 shorts 151 and spacing 77, met4 shorts 41, and 2,738 of them in
the three 250 um squares of the spine beside ``u_cb1`` (x 750 to 1,000 um, y 1,000 to 1,750 um).

Whole sign-off run
------------------

``signoff run signoff/blencathra_eq.toml -j 7 --record --out build/signoff/whole`` ran at commit
d376b70 on R8's final database, from 02:33 to 03:35, beside revision B's build and the own checks,
and wrote ``runs/signoff.csv``::

   OPEN  antenna      0 of 1 items passed, 357 s
   OPEN  electrical   10 of 28 items passed, 1182 s
   OPEN  slack        65 of 66 items passed, 1189 s
   OPEN  clocks       30 of 33 items passed, 1859 s
   OPEN  routing      4 of 16 items passed, 2207 s
   OPEN  lvs          9 of 11 items passed, 2426 s
   OPEN  drc          3 of 12 items passed, 3572 s
   SIGNOFF OPEN blencathra_eq (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

A first attempt to run the release bars and record in one run stopped at once (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``), so the whole run with
``--record`` and the release run are separate. The deck's 1,301 errors are in nine rules: m1.2 819,
m2.2 360, m3.2 44, m1.7 29, m2.7 22, m1.1 19, ct.2 6, m3.7 1 and m4.2 1. LVS finds 188 shorts and one
wire at the edge of a 2 KB SRAM, against R7's 16 such wires. Slack fails only on setup at ss in func,
and hold passes in every mode at every corner (0.077 ns at worst). The electrical misses at ss are
led by nets of cells that the ECO added and the legalizer placed away from their drivers, such as the
slew buffer ``g_lane[1].u_lane/u_shared/eco_slewbuf_411577`` (14.73 ns at its input) and the hold
buffer ``u_taps/hold11698`` (289.1 fF against 100.7). The put-back step covers resized cells only,
so new cells can still land far from where the repair put them.

The own checks (``make -k checks``, 49 minutes beside the sign-off run) all pass: scan shift (16
chains), four-state reset (21 outputs), core skew, idle power (10.8%, 13.850 of 128.580 mW) and the
outline. The clock buffer on ``u_taps``'s clk0 took the latest core-clock arrival at ss from 5.455
to 5.256 ns, and core skew from 0.626 to 0.599 ns, which passes with 1 ps to spare.

.. list-table:: R8 against R7 and R6, whole sign-off run and own checks, extracted parasitics
   :header-rows: 1

   * - Figure
     - R6 (route stage)
     - R7 (first ECO)
     - R8 (ECO with put-back)
   * - Setup at ss, func (ns)
     - -0.868 on 151 endpoints
     - -3.214 on 150 endpoints (TNS -159.7)
     - -4.402 on 112 endpoints (TNS -112.7)
   * - Hold, worst corner (ns)
     - met everywhere
     - -0.041 at ff on 14 endpoints
     - met everywhere (0.077)
   * - Pins over the slew limit at ss, tt, ff
     - 328, 32, 6
     - 308, 93, 57
     - 157, 57, 8
   * - Pins over their capacitance limit at ss
     - 16
     - 20
     - 13
   * - Router violations
     - 6,294
     - 4,228
     - 5,336
   * - Nets breaking an antenna rule
     - 1,173
     - 1,173
     - 1,177
   * - DRC errors
     - the deck had not ended
     - 971 in 10 rules
     - 1,301 in 9 rules
   * - LVS shorts; wires at SRAM edges
     - 276; 3
     - 170; 16
     - 188; 1
   * - Clock slew at tt (ps)
     - 322 at four pins
     - 274 at two pins
     - 273 at two pins
   * - Core skew at ss, tt, ff (ns)
     - 0.632, 0.385, 0.284
     - 0.626, 0.357, 0.261
     - 0.599, 0.370, 0.274
   * - Idle power, own check
     - not finished
     - 10.8%
     - 10.8%
   * - Cell area (um2, ORFS's design area less the macros), wire length (um)
     - 1,164,495, 5,558,193
     - 1,167,561, 5,628,541
     - 1,167,180, 5,591,800

The two clock pins over the slew limit hang directly on the tree's level-4 net
``clknet_4_11_0_clk_core_regs``, which spans about 620 um to three leaf buffers, a load cell and
``u_cb0/dout0[0]``; no ECO touched it.

Revision B on R8
----------------

``make revb NUM_CORES=4`` ran on R8's final database from 02:10 to 02:49 (38 min 48 s): pins, repair
and the incremental global route in 3 min 40 s, the detailed route in 25 min (pin access 17 min
17 s), then ORFS's finish and GDS. Its own lines (``eco_1_3.log``, ``eco_4_route.log``)::

   Moved 40 soft-symbol pins to the north edge from 1592.98 to 2276.08 um and stripped their nets
   Port paths at revision B's budgets before repair
     sym_ready                  -0.040      0.319
   Repair added 0 cells, resized 1 and moved 0
   Port paths after repair
     est inputs                  3.564      0.158
     est_ready                   4.213      0.597
     sym_ready                   0.149      0.319
     sym outputs                 3.297      0.286
   [INFO GRT-0014] Routed nets: 42
   [INFO DRT-0199]   Number of violations = 5574.
   0 soft-symbol nets break an antenna rule

``signoff run signoff/blencathra_eq_eco.toml -j 5 --record --out build/signoff/revb`` then took
75 min 14 s and wrote revision B's rows to ``runs/signoff.csv``::

   PASS  frozen       4 of 4 items passed, 1097 s
   OPEN  slack        65 of 66 items passed, 1820 s
   OPEN  drc          3 of 12 items passed, 4488 s
   SIGNOFF OPEN blencathra_eq_eco (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

This is the first run that read revision B's rows in ``signoff/pending``, and every failed item is on
it, so the verdict is OPEN. Revision B adds to revision A's items its ``sym_ready`` port path, which
misses by up to 1.181 ns on 10 endpoints in ``u_sym_out`` because the resized driver
``u_sym_out/_1224_`` drives 498 fF once routed (R7: 1.551 ns and 552 fF). The deck finds 1,317
errors (revision A: 1,301) and LVS 202 shorts (188).

The own checks on revision B (``make -k checks-revb``, 73 minutes at low priority) all pass: pin
edges, ECO count (1 cell resized of revision A's 102,209, against the 3,066 that 3% allows), port
budgets (35 ``est_*`` ports at 6.7 ns, 40 ``sym_*`` at 7.3 ns), scan shift (16 chains), four-state
reset (21 outputs), core skew (revision A's tree, 0.599 ns at ss), idle power (10.8%, 13.850 of
128.590 mW) and the outline.

Hand-off views (H3)
-------------------

``make handoff REVISION=a NUM_CORES=2`` ran after revision A's whole sign-off run and took 12 min
35 s; ``REVISION=b`` took 15 min 12 s after revision B's. Both view checks pass (``Hand-off views in
build/handoff/a: 0 checks failed``, and the same for ``b``). The pins of both revisions, read again by
``make handoff-pins``, are those of R7. ``make arcs`` wrote the boundary-arc tables of
``doc/integration.rst`` from these views. The core clock's insertion at ss on sign-off's parasitics
is 4.939 ns on average, from 4.669 to 5.291 ns, a spread of 0.622 ns, while ``make check-core_skew``
finds 0.599 ns on the flow's own extraction. The own check therefore passes with no margin that
another extraction would keep.

Not done
--------

Two ECO rounds (R7 and R8) have now repaired to zero on their estimates and missed once routed. The
put-back step covers resized cells only, not new buffers that the legalizer places away from their
drivers, and the router's rounds lengthen nets that the ECO never touched. No third ECO was run in
this session. The commit after the run that corrected a figure in a comment of ``flow/eco.tcl``
changes that stage's input hash, so make runs the ECO again on the kept build.

Release runs
------------

``signoff run signoff/blencathra_eq.toml --release -j 7 --out build/signoff/release_a`` ran at commit
8b1abcd on R8's final database after the whole run had written ``runs/signoff.csv``, from 03:45 to 04:51 (65 min
34 s)::

   FAIL  mutants      1 of 2 items passed, 2863 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL blencathra_eq (not signed off): 22 passed; failed: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

At a release every open item fails, and ``mutants`` counts only the main testbench
(``runs/M7_main_bench_gating.rst``). ``record`` passes, since the run's figures agree with those that
the whole run recorded.

The release run of revision B, ``signoff run signoff/blencathra_eq_eco.toml --release -j 7 --out
build/signoff/release_b``, first stopped at once on a key of ``signoff/pending`` that had lost its
space (``SIGNOFF ERROR: signoff/pending: blencathra_eq_eco:electricalon must name one check``).
Commit e10e0fe restored it, and the run was made again from 04:20 to 05:26 (66 min 4 s)::

   PASS  frozen       4 of 4 items passed, 1163 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL blencathra_eq_eco (not signed off): 23 passed; failed: mutants, routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults
