Runs R17d, R17p, R17 and R17b: slew, capacitance and router figures on R16's routed database
=============================================================================================

Run R16 brought revision A's core skew and setup at ss within release 1.0's figures, but left more
slew pins at ss and more router, DRC, LVS and antenna findings than release 1.0's layout (R14q):
96 slew and 10 capacitance pins against 51 and 10, 3,443 router findings against 2,923, 942 DRC
errors against 677, 120 LVS shorts against 110, and 1,219 antenna nets against 1,183. Revision B had
not been made on R16. These runs add two stages after the clock pin stage, ``make drv`` and ``make
finalroute``, and make revision B again on the result.

Cause
-----

On R16's clock pin database and its extracted wires at ss (the flow's timer counts 106 pins over
their limits, sign-off 96 slew and 10 capacitance pins):

- ``eco_slewbuf_010983``, a ``buf_8`` that R15's third ECO round put on the scan enable, drives 48
  loads, 45 of them scan enable buffers, at 1.92 ns of slew.
- ``u_slot_timer/_2887_``, a ``nand2_1``, drives ten loads and 177 fF at 2.77 ns.
- ``clkskew_repeater_510994``, the skew stage's ``buf_4`` half way on a port net of ``scan_in``,
  drives 455 fF against its limit of 353 fF.
- The router rounds of the skew, size and clock pin stages stopped after six rounds each (rounds 0
  to 5), with the count still falling in the last rounds: 3,969, 3,836 and 3,621 in the clock pin
  stage.

Probe R17d: three cells sized on the extracted wires
----------------------------------------------------

In an OpenROAD session on R16's clock pin database with its extracted wires at ss, the three cells
above took the next larger masters by ``swapMaster`` (``buf_16``, ``nand2_4``, ``buf_8``), and the
flow's timer then counted 45 pins over their limits against 106. No database was written.

Probe R17p: router rounds on R16 (stopped)
------------------------------------------

``flow/polish.tcl`` on R16's clock pin database at 7 threads, asked for rounds 0 to 20, counted
3,618, 3,618, 3,613, 3,424, 3,368, 3,297, 3,100 and 2,735 violations in rounds 0 to 7. It was
stopped there, beside the drv stage, since the same rounds were to run on the drv stage's result.

Run R17: make drv and make finalroute on R16
--------------------------------------------

``make drv`` (``flow/drv_in_place.tcl``, 28 min at 8 threads) runs the size stage's script with its
move replaced: each driver of a pin over its slew or capacitance limit takes the next drive strength
of its own cell family, the extracted wires are read again, and this repeats while pins remain, at
most four times a round. The size stage's room rules then keep each larger master in its row with
neighbours shifted at most 5 um, or give the old master back.

- Round 1: 98 pins over their limits in the timer; three steps sized up 10, 2 and 1 cells and left
  21 pins. Seven cells kept their larger masters (three with their neighbours shifted), among them
  ``eco_slewbuf_010983`` (``buf_16``). Three got their masters back for want of room:
  ``u_slot_timer/_2887_`` (``nand2_2``), ``u_slot_timer/_2647_`` and ``clkskew_repeater_510994``
  (``buf_12``).
- On the extracted wires after round 1: 37 slew and 5 capacitance pins, setup -0.432 ns on 21
  endpoints. Round 2 found no driver left that it could size.
- Legalization moved none of the 22 resized and shifted cells; 58 nets were routed afresh, and the
  six router rounds went from 4,728 to 3,299 violations (R16's clock pin stage: 3,621). The flow's
  antenna check counts 1,217 nets.
- On its own extraction: setup -0.431 ns on 22 endpoints (TNS -1.93 ns), hold met, 37 slew and 5
  capacitance pins.

``make finalroute`` runs ``flow/polish.tcl`` on the drv stage's database in a router session of its
own at 12 threads. A first run, asked for rounds 0 to 15, counted 3,305, 3,305, 3,299, 3,189, 3,040,
3,012, 2,894, 2,626, 2,502 and 2,478 violations in rounds 0 to 9; round 8 took 12 minutes and round
9 16 minutes, so it was stopped and the stage now runs rounds 0 to 8.

Rounds 0 to 8 gave the same counts as the first run. On its own extraction: setup -0.432 ns on 22
endpoints (TNS -2.03 ns), hold met, 39 slew and 5 capacitance pins at ss. The flow's antenna check
counts 1,217 nets. The finish then ran ORFS's ``do-finish`` and ``do-gds`` (6 min).

Sign-off of run R17
-------------------

The whole run of ``signoff/blencathra_eq.toml`` (-j 6, ``--record``) on the final database gave
SIGNOFF OPEN with 24 checks passing, ``clocks`` and ``faults`` (6 of 6) among them. Routing,
antenna, drc, lvs, electrical and slack are open under their rows in ``signoff/pending``; no check
failed.

.. table:: Sign-off figures of runs R17, R16 and R14q (revision A)

   ==========================  ==========================  ==========================  ==========================
   Item                        R17                         R16                         R14q, before the mends
   ==========================  ==========================  ==========================  ==========================
   Setup at ss (func)          -0.432 ns on 22 endpoints,  -0.432 ns on 21 endpoints,  -0.510 ns on 92 endpoints
                               TNS -2.03 ns                TNS -1.94 ns
   Hold                        met, worst 0.031 ns         met, worst 0.031 ns         met
   Slew at ss                  39 pins                     96 pins                     51 pins
   Capacitance at ss           5 pins                      10 pins                     10 pins
   Router findings             2,392                       3,443                       2,923
   DRC                         574 errors in 7 rules       942 errors in 8 rules       677 errors
   LVS                         84 shorts, one wire at an   120 shorts, the same wire   110 shorts, three wires
                               SRAM's edge
   Antennas                    1,217 nets                  1,219 nets                  1,183 nets
   Power, IR drop              182.4 mW, 0.50%             182.4 mW, 0.50%             -
   ==========================  ==========================  ==========================  ==========================

The worst path is R16's, ``u_regenerator/operand_new[0]`` to ``acc_i[1]`` through the ``buf_1``
``g_product[0].u_product/_0853_``. Of the 39 slew pins, 14 are ``u_slot_timer/_2887_`` and
``_2647_`` and their loads, and two the repeater ``clkskew_repeater_510994`` and its load: the
three cells got their masters back for want of room. 21 hang on the flip-flops
``u_smp_in/u_fifo/beat_data[28]``, ``[8]`` and ``[6]``, which the stage did not size: it finds each
driver in the database by the name that the timer gives, and the timer's names lack the escapes that
the database keeps in names with brackets (``beat_data\[28\]``), so every driver whose name holds a
bracket was skipped. The last two are ``u_slot_timer/_3443_`` and its load at 1.559 ns, within the
limit on the stage's own extraction. The antenna figure
stays over R14q's: no antenna repair ran.

``make -k checks`` on R17 passes every check: scan shift (16 chains), four-state reset (21
outputs), core skew (0.524 ns at ss from 4.737 to 5.261 ns, 0.348 at tt, 0.265 at ff), idle power
(11.4%, 14.427 of 126.387 mW), outline and SRAM pin slew. Revision A's hand-off views (run H9,
``make handoff REVISION=a NUM_CORES=2 -j 3`` and ``make arcs``) pass the view check; their insertion
delays and arcs differ from H8's by at most 6 ps.

Run R17b: revision B on R17
---------------------------

``make signoff-revb`` (-j 6 for its sign-off run) on R17's final database, with each stage at the
thread count pinned in ``eco/revb.mk``:

- Pins and port path repair (2 min): 40 soft-symbol pins moved to the north edge; one cell resized,
  ``sym_ready`` from -0.262 to +0.094 ns on estimates. The incremental global route gave the 40 nets
  14,400 um of wire. The guides of ``sym_ready`` alone span x 1,532 to 2,290 um and y 1,525 to
  2,024 um (100 guides), though its pin at (2,231.69, 2,023.44) um lies 73 um above its port buffer
  ``input7974``; those of ``sym_valid`` span 69 by 71 um.
- Route (21 min): 2,288 router violations over the whole block. The detailed route follows the
  guides: ``sym_ready``'s wire runs down the east edge to y 1,530 um, west to x 1,538 um and back,
  516 fF at ss, 2.1 ns of slew at the buffer, and it breaks an antenna rule. On its own extraction:
  setup -2.352 ns on 73 endpoints, worst from ``sym_ready``.
- Repair on its own wires (35 min): 133 cells added, 21 resized, 72 moved; -0.859 ns on 49 endpoints
  on its estimates after the last legalization; 2,844 router violations.
- Swap: no cell on a master that the flow does not use.
- Sizing in place (34 min): on the extracted wires, -2.220 ns on 100 endpoints before and -2.175 ns
  on 55 after; 29 cells resized, 12 shifted, 73 refused for want of room; 2,536 router violations.
- Design rule sizing (about 30 min): 2 cells sized up, 3 refused for want of room; on the extracted
  wires -2.148 ns on 55 endpoints, 18 slew and 5 capacitance pins; 2,515 router violations.

The worst path on each of these extractions starts at ``sym_ready``: the port's 2.0 ns of wire
delay and slew, then ``u_sym_out/_1224_``, a ``buf_2`` at 1.0 ns of slew, to the soft-symbol FIFO.
No stage of revision B routes a net afresh other than the changed cells' own, so the detour stays.

The finish then ran (6 min). The whole run of ``signoff/blencathra_eq_eco.toml`` (-j 6,
``--record``) gave SIGNOFF OPEN with 24 checks passing, ``frozen`` among them; routing, antenna,
drc, lvs, electrical and slack are open under their rows.

.. table:: Sign-off figures of runs R17b, R15b and R14b (revision B)

   ==========================  ==========================  ==========================  ==========================
   Item                        R17b                        R15b                        R14b, before the mends
   ==========================  ==========================  ==========================  ==========================
   Setup at ss (func)          -2.281 ns on 54 endpoints,  -1.179 ns on 122 endpoints  -0.507 ns on 88 endpoints
                               TNS -76.09 ns
   Hold                        met, worst 0.098 ns         met                         met
   Slew at ss                  18 pins                     47 pins                     44 pins
   Capacitance at ss           5 pins                      12 pins                     7 pins
   Slew at tt                  2 pins                      1 pin                       -
   Router findings             2,297                       2,841                       2,572
   DRC                         589 errors in 8 rules       775 errors in 7 rules       640 errors
   LVS                         108 shorts, one wire        108 shorts, one wire        113 shorts, three wires
   Antennas                    1,233 nets                  1,213 nets                  1,180 nets
   ==========================  ==========================  ==========================  ==========================

Five of the slew pins at ss, both at tt and two capacitance pins are on the port nets of
``sym_ready`` and ``sym_data[10]`` and ``[26]`` (``output8048``, 515.5 fF). ``make -k checks-revb``
passes every check: scan shift (16 chains), four-state reset (21 outputs), core skew (0.526 ns at
ss, 0.348 at tt, 0.264 at ff), idle power (11.4%, 14.438 of 126.437 mW), outline, SRAM pin slew,
pin edges, ECO count (267 cells added, moved or resized, 0.26%) and port budgets. Revision B's
hand-off views (run H10, ``make handoff REVISION=b NUM_CORES=2 -j 3`` and ``make arcs REVISION=b``)
pass the view check.

What is left open
-----------------

- Antennas on both revisions (1,217 and 1,233 nets against R14q's 1,183 and R14b's 1,180): no
  antenna repair runs on this route.
- Revision B's ``sym_ready`` port net: its incremental global route goes around the north-east of
  the die, which costs revision B 2.3 ns of setup and its two slew pins at tt. Routing that net
  afresh after the route, with its guides taken from a direct path, has not been tried.
- The drv stage skips drivers whose names hold brackets (21 of revision A's 39 slew pins hang on
  three of them); the fix changes the stage's script, and so its hash and every later stage.
- The drv and finalroute stages repeat the recipe shape of the size and clock pin stages in the
  Makefile and ``eco/revb.mk`` (``duplicates`` D1 and D2).
