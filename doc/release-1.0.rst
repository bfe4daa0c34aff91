Blencathra-EQ release 1.0
=========================

Release 1.0 delivers the block at RTL freeze (commit b34ad65) with its sixth layout, run R8, and
revision B made from it by ECO. It is not signed off. Use it to start chip integration on the views
and the pins, and read the open items below before you rely on any layout figure.

Revision A's layout is run R6's placement, clock tree and routes (flow of commit 31c2639) with the
post-route ECO stage and finish of commit d376b70 (run R8). Its whole sign-off run ran on that build
at commit d376b70 and wrote ``runs/signoff.csv``. Revision B was built by ``make revb`` on R8's final
database, and its whole sign-off run, the own checks of both revisions and the hand-off views of both
followed. They ran as the steps of ``make signoff`` and ``make handoff``, started from scripts side
by side on that build, and not as one ``make signoff`` from a clean checkout, which has not been run
for this release. Their record is ``runs/R8_eco_put_back.rst``. ``signoff run --release`` ran on both
configurations on these layouts. On ``signoff/blencathra_eq.toml`` (run R8r, commit 8b1abcd, 65 min
34 s at seven cores) it gives SIGNOFF FAIL: the same 22 checks pass, the seven open items fail as a
release requires, and so does ``mutants``, which counts only the main testbench at a release (24 of
30 caught, 80% against 85%). On ``signoff/blencathra_eq_eco.toml`` (run R8rb, commit e10e0fe, 66 min
4 s) it gives SIGNOFF FAIL with 23 checks passing and the same eight failing. ``record`` passes in
both, so the figures of ``runs/signoff.csv`` hold.

Revision A
----------

Revision A's whole run gives SIGNOFF OPEN: 22 checks pass (lock, design, size, bench, structure,
coverage, equiv, crossings, grid, parasitics, corners, placement, macros, power, gatesim, exceptions,
constrained, sdc, ir, mutants with the gating bench, rtl and goals), and these stay open, each with
its figure in ``signoff/pending``:

.. table:: Open items of revision A

   ===================  ======================================================================
   Item                 Run R8
   ===================  ======================================================================
   Detailed route       5,336 router violations after the ECO's six rounds (R7: 4,228; R6:
                        6,294), from 767 tracks of global-route overflow in the spine
   DRC                  1,301 errors in 9 rules, mostly metal spacing
   LVS                  188 shorts, one wire at an SRAM edge
   Antennas             1,177 nets over their ratio
   Setup                -4.402 ns at ss on 112 endpoints (R6, before any ECO: -0.868 ns on 151)
   Electrical rules     157 pins over the slew limit and 13 over their capacitance limit at ss
   Clock slew           273 ps at tt at two clock pins against 150
   ===================  ======================================================================

Hold is met in every mode at every corner. Scan shift, four-state reset, core skew (0.599 ns at ss),
idle power (10.8% of full load) and the outline pass on R8's files. The hand-off views of revision A
are built by ``make handoff REVISION=a`` and passed their check.

Revision B
----------

Revision B is made by ``make revb`` on revision A's final database (``eco/README.rst``). On R8 it
moved the 40 soft-symbol pins to the north edge above ``u_ws1``, resized one buffer on the
``sym_ready`` path (one cell of revision A's, against the 3% that the ECO may change), rerouted the
soft-symbol and port-path nets and reached GDS. Sign-off's ``frozen`` check passes: the clock tree,
the logic, the outline and the port list are revision A's. Its whole run on
``signoff/blencathra_eq_eco.toml`` gives SIGNOFF OPEN with 23 checks passing. It inherits revision A's open items, and its
own ``sym_ready`` path misses its 7.3 ns budget by up to 1.181 ns once routed. Its items stand in
``signoff/pending`` under ``blencathra_eq_eco``. Pin edges, the ECO count, the port budgets, scan
shift, four-state reset, core skew, idle power and the outline pass on revision B. Its hand-off
views are built by ``make handoff REVISION=b``.

Changes since the fifth layout (run R7)
---------------------------------------

- The ECO puts back each resized cell that the legalizer would move more than 5 um, legalizes
  again and repairs again. In R7 a third of the resized cells had moved more than 5 um, up to
  150 um. Hold is now met, pins over the slew limit at ss fell from 308 to 157, and LVS wires at SRAM
  edges from 16 to one; setup got worse (-4.402 against -3.214 ns) and router violations rose from
  4,228 to 5,336, because nets that the router routes again in the spine still come back longer.
- ``u_taps``'s clk0 gets its own clock buffer beside its leaf, which took core skew at ss from 0.626
  to 0.599 ns.
- ``make arcs`` writes the table of boundary arcs of a revision's timing views
  (``flow/arc_table.py``).

Changes from the fourth layout (run R6) to the fifth (run R7)
-------------------------------------------------------------

- The post-route ECO stage ran to its end for the first time. It puts a clock buffer beside the leaf
  of any SRAM clock pin that hangs more than 300 um away and beside each clock port, buffers the nets
  that ``repair_design`` cannot reach, repairs on extracted parasitics with the tree held, and routes
  the changed nets again in six rounds of the detailed router.
- The ECO makes no antenna round on this layout: one round put 4,550 diodes on the 1,173 nets and
  the router then found 105,057 violations (run R7a).

Changes from the third layout (run R4) to the fourth (run R6)
-------------------------------------------------------------

- The clock tree is built without the SRAM clock pins, which are hung on leaf buffers afterwards, so
  no macro tree sets the insertion delay. Core skew at ss fell from 1.142 to 0.632 ns on extracted
  parasitics.
- Every port has a ``buf_4`` beside its pin, repair holds slew and capacitance to 80% of their limits,
  and ``clkbuf_1`` stays off data nets.
- The global routes are repaired for slew, setup and hold before the detailed route.
- The main testbench gained the case ``straddled_set``, and the plan states what a slot's last
  pass-one batch reads when nothing of the next slot has been written.

Known limits
------------

- The SRAM Liberty views are typical only and are held to a 10% derate, so every figure that rests on
  an SRAM arc is an estimate.
- OpenSTA takes ``set_max_transition`` only on ports, clocks and designs (``STA-0100 unsupported
  object type Pin``), so the constraints cannot hold the SRAM address and mask pins to 0.5 ns. The
  flow repairs them to 0.5 ns by its Liberty copy, and sign-off holds them to the 1.5 ns of the SDC.
- At a release only the main testbench counts for mutants, and it catches 24 of 30. Sign-off's design
  check refuses the clock-gate probes in the main bench, so the gating mutants are caught only by the
  extra bench in ``tests/gating/``.
