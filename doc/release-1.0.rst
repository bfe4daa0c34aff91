Blencathra-EQ release 1.0
=========================

Release 1.0 delivers the block at RTL freeze (commit b34ad65) with its fifth layout, run R7, and
revision B made from it by ECO. It is not signed off. Use it to start chip integration on the views
and the pins, and read the open items below before you rely on any layout figure.

Revision A's layout is run R6's placement, clock tree and routes (flow of commit 31c2639) with the
post-route ECO stage and finish of commit 853eb26 (run R7). Its whole sign-off run ran on that build
at commit 853eb26 and wrote ``runs/signoff.csv``; revision B was built by ``make revb`` on R7's final
database, and its whole sign-off run, the own checks of both revisions and the hand-off views of both
followed. They ran as the steps of ``make signoff`` and ``make handoff``, started from one script side
by side on that build, and not as one ``make signoff`` from a clean checkout, which has not been run
for this release. Their record is ``runs/R7_post_route_eco.rst``. ``signoff run signoff/blencathra_eq.toml --release`` ran on
revision A at commit 853eb26 (run R7r, 63 min 53 s at four cores) and gives SIGNOFF FAIL: the same
22 checks pass, the seven open items fail as a release requires, and so does ``mutants``, which
counts only the main testbench at a release (24 of 30 caught, 80% against 85%). The release run of
revision B's configuration was not made in this session.

Revision A
----------

Revision A's whole run gives SIGNOFF OPEN: 22 checks pass (lock, design, size, bench, structure,
coverage, equiv, crossings, grid, parasitics, corners, placement, macros, power, gatesim, exceptions,
constrained, sdc, ir, mutants with the gating bench, rtl and goals), and these stay open, each with
its figure in ``signoff/pending``:

.. table:: Open items of revision A

   ===================  ======================================================================
   Item                 Run R7
   ===================  ======================================================================
   Detailed route       4,228 router violations after the ECO's six rounds (R6: 6,294), from
                        767 tracks of global-route overflow in the spine
   DRC                  971 errors in 10 rules, mostly metal spacing
   LVS                  170 shorts, 16 wires at SRAM edges
   Antennas             1,173 nets over their ratio
   Setup                -3.214 ns at ss on 150 endpoints (R6, before the ECO: -0.868 ns)
   Hold                 -0.041 ns at ff on 14 endpoints into ``u_rb0``'s data pins (R6: met)
   Electrical rules     308 pins over the slew limit and 20 over their capacitance limit at ss
   Clock slew           274 ps at tt at two clock pins against 150
   Core skew            0.626 ns at ss against 0.6 (0.357 at tt, 0.261 at ff), own check
   ===================  ======================================================================

Scan shift, four-state reset, idle power (10.8% of full load) and the outline pass on R7's files.
The hand-off views of revision A are built by ``make handoff REVISION=a`` and passed their check.

Revision B
----------

Revision B is made by ``make revb`` on revision A's final database (``eco/README.rst``). On R7 it
moved the 40 soft-symbol pins to the north edge above ``u_ws1``, resized one buffer on the
``sym_ready`` path (one cell of revision A's 102,205, against the 3,066 that 3% allows), routed 42
nets again and reached GDS. Sign-off's ``frozen`` check passes: the clock tree, the logic, the
outline and the port list are revision A's. Its whole run on ``signoff/blencathra_eq_eco.toml``
gives SIGNOFF FAIL with 23 checks passing: it inherits revision A's open items, and its own
``sym_ready`` path misses its 7.3 ns budget by up to 1.551 ns once routed. Its items now stand in
``signoff/pending`` under ``blencathra_eq_eco``. Pin edges, the ECO count, the port budgets, scan
shift, four-state reset, idle power and the outline pass on revision B; core skew fails with revision
A's tree. Its hand-off views are built by ``make handoff REVISION=b``.

Changes since the fourth layout (run R6)
----------------------------------------

- The post-route ECO stage ran to its end for the first time. It puts a clock buffer beside the leaf
  of any SRAM clock pin that hangs more than 300 um away and beside each clock port, buffers the nets
  that ``repair_design`` cannot reach, repairs on extracted parasitics with the tree held, and routes
  the changed nets again in six rounds of the detailed router. Router violations fell from 6,294 to
  4,228, LVS shorts from 276 to 170, clock slew misses from four pins to two and the core clock's
  arrival at ss by about 0.8 ns; setup and hold got worse, because the nets that it routed again came
  back longer than the estimates that its repair used.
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
