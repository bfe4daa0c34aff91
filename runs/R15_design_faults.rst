Runs T1, T3, F2, U1, C28, R15 and R15b: six design faults mended, and a new layout from synthesis
===================================================================================================

Six faults of the RTL were found at the ports and traced to their cause. Their mends change the
slot timer, the scheduler, the window generator, the despreader, the regenerator, the register port
and the sample input, so the block was laid out again from synthesis (run R15). The machine of the
earlier runs had been replaced and its build folder was empty, so every stage of R15 ran afresh.

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
   * - Slots lost after ``sym_ready`` is held low across three or more slot starts
     - 2-bit slot tags over four records alias once three slots start while a unit sits in an
       older one
     - tags count modulo 8 and are compared by age; a slot four or more starts old has lost its
       record, counts as aborted, and every unit leaves it for ``newest_tag - 3``; the despreader
       clamps the tags that it holds at age 4
   * - No active set applies again after an active set at a slot aborted at its start and then an
       idle set
     - ``h1_owed`` was cleared only when the regenerator entered an active slot that was not aborted
     - the slot timer also releases the owed h1 once the applied set is idle and the regenerator is
       not busy
   * - A register reset just after a commit's acknowledge gives the core reset values as a set
     - the core copied the settings registers, which the register reset clears at once
     - a commit loads a committed copy that no reset clears, and the core copies that; the guard
       after a register reset follows a synchronizer
   * - A second commit between a cutoff and the boundary sets no LATE
     - the arrival came from a rise of ``pend_new``
     - every copy of a commit is an arrival
   * - Slots after a core reset are descrambled with X = 0 until a frame start
     - a new code was taken only at frame index 0
     - until a code is held, the first active slot takes its set's code at once, advanced to its
       place in the frame through a constant table
   * - The assertion of ``rst_smp_n`` reaches core flops that it does not reset
     - the FIFO's read side was reset by the synchronizer's output, which falls with the pin
     - the read side is reset by the core reset alone and cleared from the synchronized flag; a
       domain that only watches another's reset takes it through ``reset_sync`` and ``sync_2ff``

Synthesis first refused the slot timer, whose table of X steps by place in the frame was read as a
5,184-bit ROM (``Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS``). Commit f2bcbd9
selects the entries by constant indices, so that the table becomes XOR logic.

Tests
-----

Each fault has a test that failed on the RTL before its mend and passes after it. The runs of the
main testbench were checked on the unmended RTL and on each mend branch before the merge. The faults
check of sign-off now plants each fault again from a patch in ``tests/faults/`` and requires its
test to fail (run F2: 5 of 5 bench faults caught; the sample-reset fault fails the crossings check,
which needs a layout, so it runs in the whole run).

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On the unmended RTL
   * - Slot tags alias
     - runs ``backpressure`` (slot 5 after a hold of 65,000 cycles) and ``long_hold`` (a hold across
       fourteen slot starts, past chip 32,768)
     - ``315 stream one words never arrived ... slot 5 symbol 0``
   * - Owed h1
     - run ``aborted_sets``
     - ``STATUS reads 00000202, expected 00000000 under mask 00000200``
   * - Register reset after a commit
     - run ``reset_reg``: eight commits, each followed by ``rst_reg_n`` 0.25 to 8 ns after the
       acknowledge edge, with ``clk_reg`` moved by an eighth of a core period each time
       (``REG_PHASE``, ``REG_RESET_ARM``)
     - slots 3 and 4 give no soft symbols (2,560 mismatching words each)
   * - Second commit
     - run ``commits_and_late``, after a STATUS write and after an ``rst_reg_n`` pulse
     - ``STATUS reads 00000000, expected 00000002 under mask 00000002``
   * - Code after a core reset
     - run ``reset_core``, sets first applied at frame index 2 and 1
     - ``slot 4: 1260 mismatching words``
   * - Sample reset
     - the crossings check, with the reset waiver narrowed to the releases
     - ``fail reset/rst_smp_n: ... feeds u_smp_in.u_fifo.beat_valid, u_smp_in.u_fifo.rd_bin[0] ...
       and 22 more``

The bench now has 11 runs. The sample buffer holds 2^18 beats and expected words carry a 16-bit chip
tag, so that ``long_hold`` can run past chip 32,768, where a 16-bit sequence distance would wrap. It
does not wrap: a hold lies at most four slots and a drain behind the newest chip.

Run T3 (``make test`` at commit 0f7a8a0) passes: 98.8% of lines and 97.2% of branches, and mutants
24 of 30 and 17 of 20 by the main bench alone (26 of 30 with the clock gating bench), with the
tests of run M8 (``runs/M8_control_survivors.rst``). The 11 runs take 27.0 s of simulation. The unit
benches of ``tests/unit`` used 2-bit tags and failed on the merged RTL. Run U1 moved them to the new
tags and rules, and each changed bench was seen to fail once on a wrong reference. All six pass.

Throughput by lane count (T1)
-----------------------------

``make lanes-throughput`` builds the top-level bench with ``LANES`` from 5 to 8 and drains a backlog
of about 300 chips (case ``lanes_throughput``). At 2994754::

   lanes  window1  window2  cycles/chip  Mcps  required  verdict
       5    15.90    16.07        15.99  4.69      4.69  met
       6    13.58    13.58        13.58  5.52      5.36  met
       7    12.12    12.12        12.12  6.19      6.56  missed
       8    12.00    12.00        12.00  6.25      7.50  missed

The regenerator takes 12 cycles a chip: three complex multipliers need three steps for each of the
four 8-tap groups (``rtl/regenerator.sv``, ``launch_steps``). Four multipliers would take it to 8
cycles a chip. This was not made, since the block is built at five lanes.

Weaknesses found and not mended
-------------------------------

- ``rst_smp_n`` still clears the FIFO write pointers at once, so an assertion inside a ``clk_smp``
  setup window can write a sample into a wrong, unread FIFO word, which the core can take in the
  up to 3 core cycles before ``smp_up`` falls. It matters only in the first 7 chips of a slot.
- The reasoning that no hold lies more than four slots behind the newest chip rests on the code and
  on one probed run, not on a proof.
- In ``tap_solver.sv``, ``wb_allowed`` does not look at the cycle of a slot start. A solver that
  moves to WRITE in the same cycle as a slot start takes a waiting set could write into the bank
  that has just been applied. This was found by reading and was not simulated.
- The fault 3 test runs its episodes in sequence, so after the first failing one the rest cannot be
  judged one by one, and zero-delay simulation cannot show a mixture of old and reset values. That
  part of the mend rests on structure (the committed copy has no reset).
- The LATE check in ``commits_and_late`` reads STATUS about 23 register cycles after the second
  commit's acknowledge, a few cycles looser than the 20 of the rule.

Layout from synthesis (R15)
---------------------------

``make signoff`` ran in the main build, which was empty, at commit e05b568 (the RTL of f2bcbd9) with
the pinned thread counts. Stage by stage, from ORFS's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 90,399 cells, 943,147 um2
   * - floorplan and placement
     - 15 min
     - 126,973 instances placed; 46.3% starting utilization
   * - clock tree
     - 5 min
     - setup -0.34 ns at ss before the global route's repair (ORFS report)
   * - global route
     - 13 min
     - overflow 749 tracks (767 before the mends); setup -0.03 ns, TNS -0.06 ns after its repair
   * - detailed route
     - 58 min
     - 8,234 violations after five rounds
   * - first ECO round
     - stopped after 48 min
     - before the repair, on the flow's extraction: setup -0.817 ns on 198 endpoints, 215 slew and
       17 capacitance pins at ss; 142 cells added, 184 resized and 64 moved; its router stopped on
       ``DRT-1231`` in three sessions in a row, at a new reset pin each time
       (``u_slot_timer/rec_start_seq[44]``, ``u_despreader/pipe_id[7]``, then
       ``u_smp_in/u_fifo/u_wr_gray_sync/q[1]`` and ``u_tap_solver/diagonal_bits[17]``)

The ECO's router rerouted the net of a pin without an access point at most twice
(``ECO_ACCESS_ROUNDS``), a bound that no earlier layout had reached. Commit e8870c1 raises it to six,
for the router rounds and revision B too, and ``make signoff`` went on from the first ECO round
(run R15, second part).

From e8870c1 make went on from the first ECO round. Its repair gave the same figures as before. Its
router stopped on the same pins and routed their nets afresh in four sessions (rec_start_seq[44],
pipe_id[7], then q[1] and diagonal_bits[17] together), and the fourth session ran its six rounds to
the end (1 h 42 min for the stage)::

   ECO figures 5_4_eco_before: setup WNS -0.817 ns TNS -63.004 ns (slow), ... setup endpoints 198, hold endpoints 0, slew pins 215, capacitance pins 17
   ECO clock buffers: 5 added; clock pins moved to a leaf: 0
   ECO cells: 142 added, 184 resized, 64 moved, 0 removed
   ECO nets: 1063 stripped for rerouting
   ECO figures 5_4_eco_after: setup WNS -0.759 ns TNS -39.460 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 149, hold endpoints 0, slew pins 35, capacitance pins 9

The router rounds went 67,172, 52,851, 51,820, 48,195, 46,034 and 44,466, with four reset nets
routed afresh beside the 1,063 stripped ones. An OpenROAD session by hand on ``5_4_eco.odb`` found
no placement fault (``check_placement`` reports nothing), and each of the four flops abuts its
neighbours without overlap. The second round's router stopped on ``rec_start_seq[44]`` again, so the
loss is tied to the place and not to chance. The cells within 20 um of ``rec_start_seq[44]`` have
the same masters and places in ``5_3_fillcell.odb`` and ``5_4_eco.odb``, so no changed neighbour
covers the pin. The cause is still open. The next step is to read the router's pin access report for
that instance before and after the ECO. The second ECO round (``make eco2``, 1 h 2 min) stopped once on the same pin, routed its net afresh,
and ran its six router rounds to the end (14,742, 9,047, 8,429, 6,945, 5,985 and 5,373)::

   ECO figures after repair_design: setup WNS -0.759 ns TNS -32.633 ns (slow), ... setup endpoints 129, hold endpoints 0, slew pins 0, capacitance pins 0
   ECO put back 113 resized cells that the legalizer moved more than 5 um (farthest 168.56 um)
   ECO cells: 20 added, 42 resized, 15 moved, 0 removed
   ECO nets: 230 stripped for rerouting
   ECO figures 5_5_eco_after: setup WNS -0.893 ns TNS -27.412 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 120, hold endpoints 0, slew pins 82, capacitance pins 14

As on release 1.0's layout, the round reports no violation in its own timer after putting back 113
resized cells and misses once routed, now with more slew pins than before it (82 against 35). The
run stopped during the router rounds after the second round, and make went on from them (below).

Third ECO round, router rounds and finish (run R15, third part)
---------------------------------------------------------------

At commit a88cdcc, ``make signoff`` went on in the same build from the router rounds (``polish``,
23 min). Their six rounds went from 5,393 to 4,676 violations, and on the flow's extraction setup
read -0.909 ns on 120 endpoints (TNS -26.71 ns), with 78 slew and 14 capacitance pins at ss. The
third ECO round (``eco3``, 42 min) then gave::

   ECO figures after repair_design: setup WNS -0.909 ns TNS -20.914 ns (slow), ... setup endpoints 104, hold endpoints 0, slew pins 0, capacitance pins 0
   ECO put back 107 resized cells that the legalizer moved more than 5 um (farthest 128.90 um)
   ECO cells: 7 added, 18 resized, 0 moved, 0 removed
   ECO nets: 82 stripped for rerouting
   ECO figures 5_7_eco_after: setup WNS -0.772 ns TNS -25.035 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 114, hold endpoints 0, slew pins 91, capacitance pins 12

Its router needed no net routed afresh, and went from 10,789 to 4,230 violations in six rounds. The
router rounds after it (``polish3``, 19 min) went from 4,232 to 3,662, and left setup at -0.794 ns
on 115 endpoints (TNS -25.31 ns) with 91 slew and 12 capacitance pins at ss on the flow's
extraction. The worst path runs from ``u_regenerator/operand_new[0]`` to ``acc_i[1]`` through two
``buf_1`` in ``g_product[0].u_product`` at 1.0 and 1.1 ns of slew. Most slew pins are the loads of
two nets: the ``scan_en`` tree under ``input7926`` (about 50 ``scan_en_buffer`` inputs at 1.8 to
1.9 ns) and ``u_slot_timer/_2887_/Y`` with ten loads at 2.78 ns.

The finish stage then stopped in its supply check::

   [WARNING PSM-0039] Unconnected instance u_slot_timer/wire10841/VPWR at location (810.517um, 910.895um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

``u_slot_timer/wire10841`` is a ``sky130_fd_sc_hd__probec_p_8``, which the third round's
``repair_design`` put in as a buffer. The platform lists the probe cells in ``DONT_USE_CELLS``, since
they have shapes on every layer, but the ECO rounds (``flow/eco.tcl``) run in ORFS's ``run`` target,
which sets no cell aside, so their resizer may take any cell of the library. No earlier layout's ECO
had taken one. Mending ``flow/eco.tcl`` would change the ECO's input hash and start the three rounds
again, so a new stage after the router rounds, ``make swap`` (``flow/dont_use_swap.tcl``, commit
7a67695), gives each cell on such a master the allowed master of the same width, pins and Liberty
functions with the highest drive, routes the nets of its pins afresh and runs six router rounds.
Revision B runs the same stage after its repair. ``make check-swap-bad`` shows the stage stopping
without a database when no allowed master fits (a ``buf_8`` once ``buf_8`` is left out too).

The first swap session was spoiled: its script was edited and restored on disk while it ran, and
OpenROAD, which reads a script as it runs it, stopped on a broken line after writing its database.
That database was discarded and the stage ran again from the polished database.

The stage ran again from 07:56 (15 min): it swapped ``u_slot_timer/wire10841`` to a ``buf_8`` of the
same width, routed its two nets afresh, and its six router rounds went from 3,794 to 3,212
violations. On the flow's extraction setup reads -0.794 ns on 116 endpoints (TNS -25.24 ns), with
91 slew and 12 capacitance pins at ss. The finish stage then passed its supply check and wrote the
GDS (08:15).

Whole sign-off run of revision A (run R15)
------------------------------------------

``signoff run signoff/blencathra_eq.toml -j 6 --record --out build/signoff/whole`` on the finished
layout (25 min) ended::

   SIGNOFF FAIL blencathra_eq (not signed off): 24 passed; failed: electrical; open: routing, antenna, drc, lvs, slack; not applicable: frozen, rebuilt, levels, record

The run read ``signoff/pending`` rows that still held R14q's figures. Every open item but the new
electrical ones matched a row. ``electrical`` failed because slew and capacitance now miss in the
shift and capture modes too, and one pin misses the slew limit at tt; those items had no row.
``signoff/pending`` now holds R15's figures, with the electrical rows keyed by item over the three
modes. The run was not repeated with the new rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Run R15 (revision A)
     - R14q (before the mends)
   * - slack
     - setup -0.794 ns at ss in func on 116 of 26,109 endpoints (TNS -25.24 ns), worst
       ``u_regenerator/operand_new[0]`` to ``acc_i[1]``; hold met everywhere (worst 0.101 ns at ff)
     - -0.510 ns on 92 endpoints
   * - electrical
     - 91 slew and 12 capacitance pins at ss in each mode, one slew pin at tt
       (``u_smp_in/cb_din0[28]$_DFFE_PP_/SCD``, 1.736 ns), none at ff
     - 51 and 10 at ss in func, none at tt
   * - routing
     - 3,040 findings, 802 shorts
     - 2,923 and 781
   * - drc
     - 792 errors in 9 rules
     - 677 in 10
   * - lvs
     - 104 shorts and one wire at an SRAM's edge
     - 110 and three
   * - antenna
     - 1,215 nets
     - 1,183
   * - faults
     - all six caught: the five bench faults by their runs, and the sample-reset crossing by
       ``crossings:reset/rst_smp_n``
     - (no faults check)
   * - mutants
     - 26 of 30 and 17 of 20 with the clock gating bench; 24 of 30 by the main bench alone
     - the same
   * - ir, power
     - 0.50% drop on VDD (8.99 mV), 0.46% on VSS; 182.0 mW
     - 0.50%; 183.6 mW

Of the 91 slew pins at ss, 45 are ``scan_en`` buffer inputs on ``net10948``, which the buffer
``eco_slewbuf_010983`` that the third round added drives to 47 loads, and about 20 are in
``u_slot_timer``, where ``_2887_`` (a ``nand2_1``) drives 176.6 fF to ten loads. The worst
capacitance is ``input7926/X``, a ``buf_4`` port buffer on the south edge that drives one load over
473.2 fF. The post-route ECO rounds report none of these in their own timer: each puts back more than
100 resized cells that the legalizer would move, and keeps their nets' estimates (probe R14p).

Own checks of revision A (``make -k checks``)
---------------------------------------------

Scan shift passes on all 16 chains of the final netlist, four-state reset on 21 outputs, idle power
at 11.2% of full load (14.110 of 125.914 mW), the outline (1.132:1, 46.3% utilization), and SRAM
pin slew at every corner (worst 0.485 ns at ss). Core skew fails::

   FAIL: clk_core arrival spread 0.838 ns over 12119 flip-flops at ss_100C_1v60 (4.408 to 5.245 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.530 ns over 12119 flip-flops at tt_025C_1v80 (2.514 to 3.044 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.385 ns over 12119 flip-flops at ff_n40C_1v95 (1.721 to 2.106 ns), limit 0.6 ns

Each gated branch spreads about 0.6 ns or less (``u_eq_gate`` 0.606, ``u_out_gate`` 0.473,
``u_rgn_gate`` 0.375, ``u_slv_gate`` 0.377, the ungated root 0.611), but the earliest pins,
``g_lane[0]`` flops at 4.408 ns under ``u_eq_gate``, sit 0.838 ns before the latest, ``u_est_in`` and
``u_taps`` flops at the top edge on the root at 5.245 ns. R14q's tree, built on the RTL before the
mends, gave 0.586 ns. The balance of R6 (delay cells per branch) is not enough on R15's tree. Mending
it means building the tree again, from the clock tree stage on; that has not been done. Sign-off's
``clocks`` check, whose skew items are per port group, passes.

Revision B on R15 (run R15b)
----------------------------

``make revb`` on R15's final database (49 min, from 08:15) moved the 40 soft-symbol pins to the north
edge; ``sym_ready`` missed its 7.3 ns budget by 0.629 ns on estimates before its repair, and +0.122
ns after it (5 cells resized). Its route left 2,799 violations. Its repair on its own extracted
wires started from -2.267 ns on 165 endpoints with 94 slew and 13 capacitance pins, added 6 cells,
resized 8 and moved 3, put back 105 resized cells, and its router left 2,999 violations. The swap
stage found no cell to swap. The whole sign-off run (``make signoff-revb SIGNOFF_JOBS=6``, with
``--record``) ended::

   SIGNOFF FAIL blencathra_eq_eco (not signed off): 24 passed; failed: electrical; open: routing, antenna, drc, lvs, slack; not applicable: rebuilt, levels, faults, record

``frozen`` passes (no change to the clock tree, the logic, the outline or the ports). Setup misses
by -1.179 ns on 122 endpoints (TNS -33.41 ns), worst ``u_regenerator/operand_new[1]`` to
``acc_q[37]``, worse than revision A; slew misses on 47 pins at ss (revision A: 91; the repair mended
the ``scan_en`` net) and capacitance on 12, with one slew pin at tt; 2,841 router findings (780
shorts), 775 DRC errors, 108 LVS shorts and the same wire at an SRAM's edge, and 1,213 antenna nets.
In an OpenROAD session on sign-off's database and ss parasitics with sign-off's effective
constraints of func, the path from ``sym_ready`` meets its 7.3 ns budget by 0.500 ns (through
``u_sym_out/_1101_``, a ``buf_2`` at 1.148 ns of slew); sign-off's worst paths lie inside the
regenerator.

``make -k checks-revb`` on R15b: scan shift (16 chains), four-state reset (21 outputs), idle power
(11.2%, 14.111 of 125.923 mW), the outline, SRAM pin slew, pin edges, the ECO count (22 cells
added, moved or resized, 0.02% against 3%) and the port budgets (35 ``est_*`` ports at 6.7 ns and
40 ``sym_*`` ports at 7.3 ns) pass; core skew fails as on revision A, 0.840 ns at ss (0.531 at tt
and 0.386 at ff pass).

The hand-off views of both revisions were built by ``make handoff REVISION=a`` and ``REVISION=b``
with ``NUM_CORES=2 -j 3`` and passed the view check (run H7); ``doc/integration.rst`` has their
insertion delays and boundary arcs.

With ``signoff/pending`` keyed to R15's items, ``signoff run --only electrical,slack`` gives OPEN for
both checks on R15 and on R15b (run R15e); the whole runs were not repeated.

