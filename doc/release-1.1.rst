Blencathra-EQ release 1.1
=========================

Release 1.1 delivers the block with six faults of release 1.0's RTL mended, and a new layout of it
from synthesis, run R15, mended on its routed database for core skew, setup and slew (run R16).
Revision B was made on R15 (run R15b) and has not yet been made again on R16. It is not signed off. The pins and the
outline are those of release 1.0. Read the state of the layout below before you rely on any layout
figure.

RTL
---

The mends change behaviour only where release 1.0 broke the interface rules
(``runs/R15_design_faults.rst``):

- After ``sym_ready`` is held low across any number of slot starts, the first slot that starts once
  the units have left the aborted slot is written and output whole. Slot tags now count modulo 8 and
  a slot four or more starts old counts as aborted.
- An idle set applied before an active slot has read the owed h1 no longer stops every later active
  set from applying.
- A register reset just after a commit's acknowledge leaves the core with the committed set or the
  sets it had, never the reset values.
- Every commit between a cutoff and the next boundary sets LATE, also one that replaces a pending
  set.
- After a core reset the first active slot is descrambled with its set's code, advanced to the
  slot's place in the frame.
- The assertion of ``rst_smp_n`` or ``rst_reg_n`` reaches the core only through a synchronizer.

The block synthesizes to 90,399 cells (943,147 um2) at five lanes, 2,076 more than release 1.0, in
the same outline, so the starting utilization is 46.3%. The testbench has 11 runs. The faults check
of sign-off plants each fault again from ``tests/faults/`` and requires its test to fail.

Throughput by lane count is measured by ``make lanes-throughput`` (run T1). Five and six lanes meet
the rate of 80 multiply-accumulates a chip; seven and eight lanes give 12.12 and 12.00 cycles a chip
against 11.43 and 10, because the regenerator takes 12 cycles a chip.

Documents
---------

``interface.rst`` now says that ``est_ready`` drops between the words of a set, that the sample port
takes beats from the third ``clk_smp`` edge after its reset, how a set with an early ``est_last``
ends, that only a commit with a nonzero code mask waits for a complete estimate set, what the
undefined register bits do, when a slot counts as complete for ``rst_smp_n``, and that a consumer
cannot place soft-symbol words after OVERRUN, MARKER or a sample-side reset and which words it must
discard. ``plan.rst`` adds the slicer's rule for a negative symbol gain, what a cutoff does while a
solve runs or a finished set waits, and the throughput by lane count.

Layout
------

The layout of release 1.1 is run R16: run R15, built from synthesis to GDS by ``make signoff`` with
release 1.0's flow and thread counts, then mended on its routed database by the skew, size and clock
pin stages (``runs/R16_clock_skew.rst``). Revision B on R15 is run R15b. Neither is signed off.

.. table:: Run R15 by stage

   ====================  ============================================================================
   Stage                 Result
   ====================  ============================================================================
   Synthesis             90,399 cells, 943,147 um2; 46.3% starting utilization
   Global route          749 tracks of overflow (767 on release 1.0); setup -0.03 ns after its repair
   Detailed route        8,234 violations after five rounds
   First ECO round       before it: setup -0.817 ns on 198 endpoints, 215 slew and 17 capacitance
                         pins at ss; after it and its route: setup -0.759 ns on 149 endpoints, 35
                         slew and 9 capacitance pins, 44,466 router violations
   Second ECO round      setup -0.893 ns on 120 endpoints, 82 slew and 14 capacitance pins at ss,
                         5,373 router violations; router rounds: 4,676
   Third ECO round       setup -0.772 ns on 114 endpoints, 91 slew and 12 capacitance pins at ss,
                         4,230 router violations; router rounds: 3,662
   Swap                  one probe cell of the third round swapped to a ``buf_8``; 3,212 router
                         violations
   ====================  ============================================================================

The ECO rounds repair without the flow's list of cells not to use, and the third put in a probe
cell, on which the finish stage's supply check stopped. A new stage, ``make swap``, gives such cells
an allowed master of the same width and function before the finish.

R15 missed core skew at ss (0.838 ns against 0.6), setup at ss by -0.794 ns, worse than release
1.0's -0.510 ns, and the slew limit at tt on one pin. Three stages after the swap mend these on the
routed database (run R16):

.. table:: Run R16 by stage, on each stage's own extraction

   ====================  ============================================================================
   Stage                 Result
   ====================  ============================================================================
   Skew                  delay cells ahead of the four clock gates and after 51 early leaf buffers,
                         five repeaters on long port nets, 11 hold buffers; setup -0.798 ns on 167
                         endpoints; 3,962 router violations
   Size                  103 cells sized up in place, 110 shifted aside by at most 5 um; setup
                         -0.430 ns on 19 endpoints; 4,303 router violations
   Clock pins            one far register clock pin moved to a leaf net, 2 hold buffers; setup
                         -0.432 ns on 21 endpoints; 3,621 router violations
   ====================  ============================================================================

.. table:: Sign-off of release 1.1

   ===================  ===========================================  ===========================================
   Item                 Revision A (R16)                             Revision B (R15b, on R15)
   ===================  ===========================================  ===========================================
   Verdict              SIGNOFF FAIL, 24 checks pass                 SIGNOFF FAIL, 24 checks pass (frozen too)
   Setup at ss          -0.432 ns on 21 endpoints                    -1.179 ns on 122 endpoints
   Hold                 met everywhere                               met everywhere
   Slew, capacitance    96 and 10 pins at ss, none at tt or ff       47 and 12 pins at ss, one slew pin at tt
   Router findings      3,443                                        2,841 (780 shorts)
   DRC                  942 errors                                   775 errors
   LVS                  120 shorts, one wire at an SRAM's edge       108 shorts, the same wire
   Antennas             1,219 nets                                   1,213 nets
   Core skew at ss      0.524 ns against 0.6 (own check)             0.840 ns, R15's tree (own check)
   ===================  ===========================================  ===========================================

On R16, ``electrical`` failed only because nothing failed any more under the row for slew at tt; the
row is removed, and with it ``electrical`` and ``slack`` stand open (run R16e). On R15b,
``electrical`` failed on items that had no row in that run, whose rows were added afterwards. The
records are ``runs/R15_design_faults.rst``, ``runs/R16_clock_skew.rst`` and ``runs/runs.rst``.
Release 1.0's figures (``release-1.0.rst``) are of the RTL before the mends.
