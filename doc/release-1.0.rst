Blencathra-EQ release 1.0
=========================

Release 1.0 delivers the block at RTL freeze (commit b34ad65) with its ninth layout, run R14q, and
revision B made from it by ECO (run R14b). It is not signed off. Use it to start chip integration on
the views and the pins, and read the open items below before you rely on any layout figure.

Revision A's layout is run R12b's routed block with four more post-route stages:

- synthesis to the detailed route at commit 30ab447 (run R11; a fresh clone's ``make eco`` at the
  pinned thread counts gave the same databases byte for byte, run N2);
- the first post-route ECO round and finish of commit 603bc3b (run R12b);
- the second ECO round (``make eco2``, run R13) and six router rounds (``make polish``, run R13q),
  which the fresh clone's ``make polish`` repeated byte for byte (run N3);
- the third ECO round (``make eco3``, run R14) and six router rounds (``make polish3``, run R14q),
  which make ran in the kept build at commit 0b29f6b, and the finish; the fresh clone's make
  repeated them byte for byte (run N5).

Its whole sign-off run ran on that build at commit 0b29f6b with ``--record`` and wrote
``runs/signoff.csv``. Revision B was built by ``make revb`` on R14q's final database at the same
commit, and its whole sign-off run (also with ``--record``) and the own checks of both revisions
followed. The record of the runs is ``runs/R14_third_eco_round.rst``.

``make signoff`` from a fresh clone ran at commit b797e7a, the commit of the eighth layout (run N4,
2 h 55 min from the clone's kept ``polish`` stage): its revision A run gave R13q's recorded figures
(``record`` passes), and the own checks of both revisions passed. Its revision B sign-off run was
killed by the kernel for want of memory while other runs took memory beside it, and ``make
signoff-revb`` in the clone then gave R13b's recorded figures (``record`` passes, 24 checks pass).
The same clone's ``make finish`` at commit 4943c28 then ran ``eco3``, ``polish3`` and the finish
and gave R14q's final database, netlist and DEF byte for byte, and its GDS but for the dates of its
header records (run N5). Revision B on R14q and both sign-off runs ran in the kept build.

``signoff run --release`` ran on both revisions at commit 4943c28: on revision A of R14q (run R14r,
34 min 33 s at 4 threads) and on revision B of R14b (run R14rb, 31 min). Both give SIGNOFF FAIL, as
a release requires while items are open. On revision A the same 23 checks pass as in its whole run,
``record`` among them, so the figures of ``runs/signoff.csv`` hold; on revision B 24 pass, ``frozen``,
``clocks`` and ``record`` among them. On both the six open classes fail, as does ``mutants``, which
counts only the main testbench at a release (24 of 30 caught, 80% against 85%).

Revision A
----------

Revision A's whole run gives SIGNOFF OPEN. 23 checks pass: lock, design, size, bench, structure,
coverage, equiv, crossings, grid, parasitics, corners, placement, macros, power, gatesim, clocks,
exceptions, constrained, sdc, ir, mutants with the gating bench, rtl and goals. These stay open,
each with its figure in ``signoff/pending``:

.. table:: Open items of revision A

   ===================  ======================================================================
   Item                 Run R14q
   ===================  ======================================================================
   Detailed route       2,923 sign-off router findings (R13q: 3,353; R12b: 4,994) from 3,071
                        router violations after the router rounds, from 767 tracks of
                        global-route overflow in the spine
   DRC                  677 errors in 10 rules, mostly metal spacing (R13q: 834)
   LVS                  110 shorts, three wires at SRAM edges (R13q: 154 and two)
   Antennas             1,183 nets over their ratio
   Setup                -0.510 ns at ss on 92 endpoints (R13q: -0.608 ns on 109; R12b: -4.319
                        ns on 114; R6, before any ECO: -0.868 ns on 151)
   Electrical rules     51 pins over the slew limit and 10 over their capacitance limit at ss,
                        none at tt or ff (R13q: 73 and 11 at ss, 12 and 1 at tt)
   ===================  ======================================================================

The following pass on R14q's files:

- hold, in every mode at every corner;
- every clock item;
- scan shift, 16 chains;
- four-state reset, 21 outputs;
- core skew, 0.586 ns at ss, 0.380 at tt and 0.283 at ff;
- idle power, 10.8% of full load (13.876 of 128.606 mW);
- the outline;
- SRAM pin slew.

The hand-off views of revision A are built by ``make handoff REVISION=a``. Run H6 built them on
R14q, and their check passed.

Revision B
----------

Revision B is made by ``make revb`` on revision A's final database (``eco/README.rst``). On R14q it
moved the 40 soft-symbol pins to the north edge above ``u_ws1`` and repaired the ``sym_ready`` path
on revision A's wires. After its six router rounds it extracted the routed revision B and ran
revision A's post-route ECO on it without the clock step: 5 cells added, 17 resized and 6 moved.
In all, 28 cells of revision A's are added, moved or resized (``make check-eco_count``), 0.03%
against the 3% that the ECO may change; sign-off's own count is 5 added, 17 resized and 14 moved.

Sign-off's ``frozen`` check passes: the clock tree, the logic, the outline and the port list are
revision A's. Its whole run on ``signoff/blencathra_eq_eco.toml`` (run R14b) gives SIGNOFF OPEN with
24 checks passing. It inherits revision A's open classes:

- setup: -0.507 ns on 88 endpoints, 6 of them from ``sym_ready``, worst -0.507 ns (R13b: -0.415 ns
  on 7; R12b: -1.168 ns on 10)
- electrical: 44 slew and 7 capacitance pins at ss, none at tt or ff
- routing: 2,572 sign-off router findings; DRC 640 errors; LVS 113 shorts and three wires at SRAM
  edges
- antennas: 1,180 nets, none a soft-symbol net

Its items stand in ``signoff/pending`` under ``blencathra_eq_eco``. These pass on revision B:

- pin edges
- the ECO count, 28 cells (0.03%)
- the port budgets
- scan shift
- four-state reset
- core skew, 0.586 ns at ss
- idle power, 10.8%
- the outline
- SRAM pin slew

Its hand-off views are built by ``make handoff REVISION=b`` (run H6 on R14b).

Changes since the eighth layout (run R13q)
------------------------------------------

- A third post-route ECO round (``make eco3``) and six router rounds after it (``make polish3``).
  The round added 14 cells and resized 26; setup at ss went from -0.608 to -0.510 ns, slew pins at
  ss from 73 to 51, and the sign-off router findings from 3,353 to 2,923 (run R14q).
- Two probes show why every post-route round reports zero violations and then misses: a cell that
  the legalizer would move more than 5 um is given its old master back, but the ECO's timer keeps
  the resizer's Steiner estimate on its nets (run R14p), and with the wires read again the ECO's own
  view still shows 40 slew pins that it cannot place a fix for (run R14e). The ECO itself is
  unchanged in this release.

Changes since the seventh layout (run R12b)
-------------------------------------------

- A second post-route ECO round (``make eco2``) runs the ECO again on the first round's routed
  database and its extracted wires, without the clock step. It added 42 cells and resized 43, and
  setup at ss went from -4.319 to -0.608 ns (run R13, R13q).
- Six router rounds in a router session of their own (``make polish``) follow it. They took the
  sign-off router findings from 4,994 to 3,353, DRC errors from 1,260 to 834 and LVS shorts from 216
  to 154.
- Revision B extracts its routed block and runs the same ECO on it (``make revb-eco``), since its
  port path repair sized ``u_sym_out/_1224_`` on revision A's wires and the router took that net
  from 136 to 457 fF.
- Each stage runs at a thread count pinned in the Makefile, so that one ``make signoff`` repeats the
  shipped layout.

Changes from the sixth layout (run R8) to the seventh (run R12b)
----------------------------------------------------------------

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
------------------------------------------------------------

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
