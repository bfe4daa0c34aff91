Runs C1 to C4: CI from a clean checkout
=======================================

``.ci/run`` was run as CI runs it: a fresh clone of main, the locked limits beside it, an empty
``HOME`` and ``CI=true``.

C1 (commit e734a20) passed ``make test`` and stopped in the flow check of the globally placed
database::

   FAIL: input7880/VGND has no supply net
   FAIL: 888 supply pins are not connected
   FAIL: VDD: PSM-0069

``buffer_ports`` in global placement adds input buffers that nothing joins to the supplies before
detailed placement, which CI does not reach. ``flow/connect_supplies.tcl`` now also runs after global
placement. C2 then passed the supply pins and still failed ``check_power_grid`` (PSM-0069), because
globally placed cells sit off their rows. The grid's connectivity is now checked on the floorplan
database (``make check-grid``, which passed), and the flow check skips it, with a note, on a globally
placed database. The same C2 failed in shift mode::

   Warning: There are 2 unconstrained endpoints.
     u_reg_port/u_core_reset_sync/sync_stage1$_DFF_PN0_/D
     u_smp_in/u_smp_up_sync/sync_stage1$_DFF_PN0_/D

In the test modes the reset synchronizers pass the reset ports straight through, so these two flops,
which watch another domain's reset, see a port with no clock. The resets now get an input delay in
the test modes. The floorplan check also failed on C2's database, with 333 cells inside a macro
keep-out, because global placement leaves cells off their rows. It now holds such a database to its
rows and holds a legal placement to its cells too (both pass, on C2's and on run P4's databases).

C3 (commit 02b7554) passed::

   PASS  lock, design, bench, coverage (78 s), mutants (740 s)
   Flow checks in mode func, shift and capture: all passed
   Floorplan check: all passed
   PASS: the floorplan check rejected both bad cases
   Grid check: all passed
   PASS  lock, placement, exceptions, constrained, sdc (signoff --early)
   exit 0
   real	33m44.055s

It took 34 minutes on this machine with other runs beside it, over the 20 minutes aimed at. The
mutants take 12 minutes and synthesis 8.5.

C4 (commit 79af43a, the release with the second review's rules and the solver gate fix) ran ``.ci/run``
the same way, on 12 threads, while other flow runs shared the machine. It passed in 32 minutes 17
seconds::

   PASS  bench        13 of 13 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  mutants      2 of 2 items passed, 404 s
   Flow checks in mode func: all passed
   Flow checks in mode shift: all passed
   Flow checks in mode capture: all passed
   PASS: utilization 45.0% (915792 um2 of cells over 2036354 um2 free), target 45 +- 5%
   PASS: the floorplan check rejected both bad cases
   PASS  placement    2 of 2 items passed, 113 s
   PASS  constrained  26 of 26 items passed, 123 s
   PASS  exceptions   3 of 3 items passed, 123 s
   PASS  sdc          31 of 31 items passed, 123 s

Its synthesis is run S4 (88,323 cells, 915,792 um2). Commits after C4 change only records,
documents, the size of the layout picture and a make target that CI does not call (``make signoff``).

C5 (commit e557c96, with the clock balance and the routing fixes) and C6 (commit d1c0a4c, with the
soft-symbol FIFO held above ``u_ws1``) ran ``.ci/run`` the same way, from a clean clone beside a copy
of the locked limits and with an empty HOME, while the flow and other runs shared the machine. Both
passed, in 28 minutes 54 seconds and 29 minutes 22 seconds. C6 gave::

   PASS  bench        13 of 13 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 357 s
   Flow checks in mode func: all passed
   Flow checks in mode shift: all passed
   Flow checks in mode capture: all passed
   PASS: signals route on met1 to met4, expected met1 to met4
   PASS  placement    2 of 2 items passed, 118 s
   CI exit 0

C7 (commit ef789e1, with the global-route changes of runs G13 and G14) passed the same way in 31
minutes 37 seconds, beside the flow's global route. Commits after C7 change only records, documents,
the open items and a comment in an analysis script.
