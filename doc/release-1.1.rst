Blencathra-EQ release 1.1
=========================

Release 1.1 delivers the block with six faults of release 1.0's RTL mended, and a new layout of it
from synthesis, run R15, mended on its routed database for core skew, setup and slew (runs R16 and
R17). Revision B was made again on R17 (run R17b). It is not signed off. The pins and the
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

The layout of release 1.1 is run R17: run R15, built from synthesis to GDS by ``make signoff`` with
release 1.0's flow and thread counts, then mended on its routed database by the skew, size and clock
pin stages (run R16, ``runs/R16_clock_skew.rst``) and by the drv and finalroute stages (run R17,
``runs/R17_design_rule_sizing.rst``). Revision B on R17 is run R17b. Neither is signed off.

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
routed database (run R16), and two more bring the slew, capacitance and router figures back under
release 1.0's (run R17):

.. table:: Runs R16 and R17 by stage, on each stage's own extraction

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
   Drv                   7 drivers of pins over their slew or capacitance limits sized up in place,
                         3 refused for want of room; setup -0.431 ns on 22 endpoints, 37 slew and 5
                         capacitance pins at ss; 3,299 router violations
   Finalroute            router rounds 0 to 8 in a session of their own; 2,502 router violations
   ====================  ============================================================================

.. table:: Sign-off of release 1.1

   ===================  ===========================================  ===========================================
   Item                 Revision A (R17)                             Revision B (R17b, on R17)
   ===================  ===========================================  ===========================================
   Verdict              SIGNOFF OPEN, 24 checks pass                 SIGNOFF OPEN, 24 checks pass (frozen too)
   Setup at ss          -0.432 ns on 22 endpoints                    -2.281 ns on 54 endpoints, from
                                                                     ``sym_ready``
   Hold                 met everywhere                               met everywhere
   Slew, capacitance    39 and 5 pins at ss, none at tt or ff        18 and 5 pins at ss, two slew pins at tt
   Router findings      2,392                                        2,297
   DRC                  574 errors                                   589 errors
   LVS                  84 shorts, one wire at an SRAM's edge        108 shorts, the same wire
   Antennas             1,217 nets                                   1,233 nets
   Core skew at ss      0.524 ns against 0.6 (own check)             0.526 ns (own check)
   ===================  ===========================================  ===========================================

Against release 1.0's layout (R14q and R14b), the router findings, DRC errors, LVS shorts and wires
and the slew and capacitance pins at ss are now lower on both revisions, and revision A's setup miss
is smaller. Three figures are worse: the antenna nets (no repair has run on this route), revision B's
setup at ss, and revision B's two slew pins at tt. Revision B's incremental global route took the
port net of ``sym_ready``, 73 um from its pin to its buffer, around the north-east of the die, and
no later stage routes that net afresh (``eco/README.rst``). Each open class has its row in
``signoff/pending``. The records are ``runs/R15_design_faults.rst``, ``runs/R16_clock_skew.rst``,
``runs/R17_design_rule_sizing.rst`` and ``runs/runs.rst``.
Release 1.0's figures (``release-1.0.rst``) are of the RTL before the mends.
