Blencathra-EQ release 1.0
=========================

Release 1.0 delivers the block at RTL freeze (commit b34ad65) with its fourth layout, run R6, and the
ECO scripts of revision B. It is not signed off. Use it to start chip integration on the views and
the pins, and read the open items below before you rely on any layout figure.

The layout of revision A was made by the flow of commit 31c2639 (runs R6 and R6n). Its whole sign-off
run, the project's own checks and ``signoff run --release`` ran on that build at commit 2d47825, by
the steps of ``make signoff`` run one after the other. Their record is ``runs/R6_fourth_pass.rst``. The
whole run's DRC had not ended when this release was written, so it gave no verdict, and
``runs/signoff.csv`` still holds run R4's figures. The release run was stopped after nine checks,
with antenna failing, to leave the machine to the whole run.

Revision A
----------

Revision A passes the sign-off checks of its sources (lock, design, bench, coverage, mutants with
the gating bench, size, structure, equivalence, gate-level simulation, crossings) and of most of its
layout (placement, grid, macros, parasitics, corners, power). Hold is met in every mode at every
corner. These stay open on run R6, each with its figure in ``signoff/pending``:

.. table:: Open items of revision A

   ===================  ======================================================================
   Item                 Run R6
   ===================  ======================================================================
   Detailed route       6,294 router violations after six rounds, from 767 tracks of
                        global-route overflow in the spine
   Antennas             1,173 nets over their ratio
   Setup                -0.868 ns at ss on 151 endpoints
   Electrical rules     328 pins over the slew limit and 16 over their capacitance limit at ss
   Core skew            0.632 ns at ss against 0.6 (0.385 at tt, 0.284 at ff)
   LVS                  276 shorts, three wires at SRAM edges
   Clock slew           322 ps at tt at four clock pins against 150
   DRC                  the deck had not ended when this release was written
   ===================  ======================================================================

The hand-off views of revision A are built by ``make handoff REVISION=a`` (run H1 on R4's layout).

Revision B
----------

Revision B is made by ``make revb`` on revision A's final database (``eco/README.rst``). Its first
session moved the 40 soft-symbol pins to the north edge above ``u_ws1``, resized one buffer on the
``sym_ready`` path and rerouted 42 nets globally, and sign-off's ``frozen`` check passed on it (run
E2). Its detailed route, fill, GDS and whole sign-off run have not been made, so revision B has no
hand-off views yet.

Changes since the third layout (run R4)
---------------------------------------

- The clock tree is built without the SRAM clock pins, which are hung on leaf buffers afterwards, so
  no macro tree sets the insertion delay. Core skew at ss fell from 1.142 to 0.632 ns on extracted
  parasitics.
- Every port has a ``buf_4`` beside its pin, repair holds slew and capacitance to 80% of their limits,
  and ``clkbuf_1`` stays off data nets.
- The global routes are repaired for slew, setup and hold before the detailed route.
- A post-route ECO stage (``make eco``) and revision B's scripts, constraints, sign-off configuration
  and checks were added. Neither has run to a routed database of this design (runs E1 and E2).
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
