Blencathra-EQ release 1.0
=========================

Release 1.0 delivers the block at RTL freeze (commit b34ad65) with its seventh layout, run R12b, and
revision B made from it by ECO. It is not signed off. Use it to start chip integration on the views
and the pins, and read the open items below before you rely on any layout figure.

Revision A's layout is a rebuild from the sources on a new machine:

- synthesis to the detailed route at commit 30ab447, whose inputs are run R6's and whose results
  were R6's again (run R11);
- the post-route ECO and finish of commit 603bc3b (run R12b).

Its whole sign-off run ran on that build at commit d843eef and wrote ``runs/signoff.csv``.
Revision B was built by ``make revb`` on R12b's final database at commit 603bc3b, with its detailed route run again for six rounds at commit dbf8fb3. Its whole
sign-off run and the own checks of both revisions followed.

These ran as the steps of ``make signoff``, started one by one on that build. One ``make signoff``
from a clean checkout has not been run for this release. The record of the runs is
``runs/R11_eco_room_clock_pins.rst``.

``signoff run --release`` ran on both configurations on these layouts. Both give SIGNOFF FAIL, as a release requires while items are open, and ``record`` passes in both, so
the figures of ``runs/signoff.csv`` hold:

- On ``signoff/blencathra_eq.toml`` (run R12r, commit c67454c, 23 min 18 s at 7 threads), the same
  23 checks pass. The six open classes fail, and so does ``mutants``, which counts only the main
  testbench at a release (24 of 30 caught, 80% against 85%).
- On ``signoff/blencathra_eq_eco.toml`` (run R12rb, commit edd8d8e, about 27 min at 9 threads), 24
  checks pass, ``frozen`` and ``clocks`` among them, and the same seven fail.

Revision A
----------

Revision A's whole run gives SIGNOFF OPEN. 23 checks pass: lock, design, size, bench, structure,
coverage, equiv, crossings, grid, parasitics, corners, placement, macros, power, gatesim, clocks,
exceptions, constrained, sdc, ir, mutants with the gating bench, rtl and goals. These stay open,
each with its figure in ``signoff/pending``:

.. table:: Open items of revision A

   ===================  ======================================================================
   Item                 Run R12b
   ===================  ======================================================================
   Detailed route       5,237 router violations after the ECO's six rounds (R8: 5,336; R6:
                        6,294), from 767 tracks of global-route overflow in the spine
   DRC                  1,260 errors in 11 rules, mostly metal spacing
   LVS                  216 shorts, three wires at SRAM edges
   Antennas             1,179 nets over their ratio
   Setup                -4.319 ns at ss on 114 endpoints (R6, before any ECO: -0.868 ns on 151)
   Electrical rules     114 pins over the slew limit and 15 over their capacitance limit at ss
   ===================  ======================================================================

The following pass on R12b's files:

- hold, in every mode at every corner;
- clock slew, 120.69 ps at tt at worst against 150;
- scan shift;
- four-state reset;
- core skew, 0.583 ns at ss;
- idle power, 10.8% of full load;
- the outline;
- SRAM pin slew.

The hand-off views of revision A are built by ``make handoff REVISION=a``. Run H4 built them on R12b in about 6 min, and their check passed.

Revision B
----------

Revision B is made by ``make revb`` on revision A's final database (``eco/README.rst``). On R12b it
moved the 40 soft-symbol pins to the north edge above ``u_ws1`` and resized one buffer on the
``sym_ready`` path. That is one cell of revision A's, against the 3% that the ECO may change. It
rerouted the soft-symbol and port-path nets in six router rounds and reached GDS.

The first round stopped on a pin that had lost its access point. The net of that pin, a reset net,
is now routed afresh, as in revision A's ECO. The later rounds also worked on revision A's markers,
so revision B has fewer sign-off router findings than revision A (3,724 against 4,994) and fewer DRC
errors (918 against 1,260).

Sign-off's ``frozen`` check passes: the clock tree, the logic, the outline and the port list are
revision A's. Its whole run on ``signoff/blencathra_eq_eco.toml`` passed 24 checks. Clocks failed
only on its pending row, since all its items passed, and that row was removed. It inherits revision
A's open classes:

- setup: -4.319 ns on 123 endpoints
- electrical at ss: 130 slew and 17 capacitance pins

On R8, its ``sym_ready`` path missed its 7.3 ns budget by up to 1.181 ns once routed. Its items stand
in ``signoff/pending`` under ``blencathra_eq_eco``. These pass on revision B:

- pin edges
- the ECO count
- the port budgets
- scan shift
- four-state reset
- core skew
- idle power
- the outline
- SRAM pin slew

Its hand-off views are built by ``make handoff REVISION=b``.

Changes since the sixth layout (run R8)
---------------------------------------

- The post-route ECO moves a register clock pin that hangs more than 300 um from the driver of a tree
  net to the nearest leaf buffer of the same source. In R8 the two such pins were the two over the
  clock slew limit (273 ps at tt) and also the earliest clk_core flip-flops. Every clock item now
  passes.
- The ECO sends each new cell that the legalizer moved more than 5 um back to the resizer's place,
  and lets the cells within 5 um shift aside by at most 5 um. Pins over the slew limit at ss fell from
  157 to 114 (R12a, without this step, had 157).
- Revision B's detailed route now routes afresh the net of a pin that has lost its access point
  (DRT-1231), as revision A's ECO does, and runs six rounds as revision A's ECO does.
- ``make image-final`` writes ``runs/layout.png``.

Changes from the fifth layout (run R7) to the sixth (run R8)
-----------------------------------------------------------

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
