Runs T1, T3, F2, U1, C28 and R15: six design faults mended, and a new layout from synthesis
===========================================================================================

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
router rounds and the stages after them had not ended when this record was written, so no sign-off
run, revision B, hand-off view or own check has run on R15.
