Runs C9 and C10: CI rehearsals with the gated scan outputs
==========================================================

Both ran ``.ci/run`` on a clean clone of main with an empty ``HOME``, beside the detailed route of
run R2 (ten threads) and, for C10, the trial flow of run P11 (four threads), with ``nice -n 5``.

C9, at commit 7d6d9b6, failed after 36 min 49 s in ``make check-floorplan``, on the globally placed
database::

   FAIL: chain 0 (862 flip-flops, clocks clk_core) does not run from scan_in to scan_out in one domain
   ...
   FAIL: chain 15 (259 flip-flops, clocks clk_reg) does not run from scan_in to scan_out in one domain
   FAIL: 0 whole scan chains, expected 16

The check followed a chain from its last Q through buffers only, and since commit 62b1205 each chain
reaches its ``scan_out`` port through an ``and2_1`` gate with ``test_mode``. Commit c327a30 lets the
check pass such a gate only when its other input comes from the ``test_mode`` port through buffers
(here a ``clkdlybuf4s15_1``), and adds the bad case ``tests/cases/scan_gate_enable.tcl``, which moves
the gate of chain 0 to ``scan_en``. On C9's database the check then passed, and rejected the bad
case::

   PASS: 16 whole scan chains, expected 16
   Bad case: tests/cases/scan_gate_enable.tcl
   FAIL: chain 0 (862 flip-flops, clocks clk_core) does not run from scan_in to scan_out in one domain
   PASS: the floorplan check rejected all three bad cases

C10, at commit c327a30, passed in 35 min 3 s: the five source checks, the flow checks in every mode,
the floorplan and scan check with its three bad cases, the grid check, and the early run::

   SIGNOFF PARTIAL blencathra_eq (not signed off): 5 passed; not run: design, bench, ...

CI alone on the machine took 31 min 17 s in run C8; the 20 minutes aimed at are not reached.

C11, at commit 7bacd01 (the demand-sized west channels merged), passed in 31 min 0 s beside the
sign-off run of R2. C12, at commit e8fcaec, passed in 30 min 34 s alone on the machine, with exit
status 0; the commits after it change only records and the README.
