Runs R11, R12a and R12b: clock pins on leaf buffers, and room for the ECO's new cells
=====================================================================================

These runs rebuilt the block from the sources on a new machine and then ran three versions of the
post-route ECO on the same routed database. Each changes one thing against R8's flow.

- R11 (commit d833171): two changes. Register clock pins that hang far from a tree net's driver move
  to the nearest leaf buffer (``flow/eco_clock.tcl``). New ECO cells that the legalizer moves far go
  back to the resizer's place, with the cells beside them unlocked (``flow/eco_room.tcl``).
- R12a: R11's flow with the room step off (``ECO_ROOM_WINDOW = 0``), in a separate checkout.
- R12b (commit 603bc3b): R11's flow, but a cell unlocked for room that the legalizer shifts more than
  5 um goes back to its place and stays locked.

R12b is the flow that is committed. Its finish, sign-off run and own checks are below.

Rebuild
-------

``make grt NUM_CORES=8`` then ``make route NUM_CORES=12`` ran at commit 30ab447. The inputs of
synthesis to detailed route are those of R6, and the results were the same:

- global route overflow: 767
- GPL-0019 utilization: 72.837%
- router violations after the route stage: 6,294
- the ECO's figures before it: setup -0.868 ns (TNS -42.433) and 328 slew pins, as in R6

Stage times on this machine:

- synthesis to global route: 29 min
- detailed route: 44 min 41 s
- R11's ECO: 30 min at 12 threads
- R12a's and R12b's ECOs: about 50 min each at 4 threads, side by side with R11's sign-off run
- finish: about 4 min

Clock pins on leaf buffers
--------------------------

In R8, two pins were over the clock slew limit: ``u_est_in/buffer_words[92]`` and
``u_cb0/dout0[0]``. Both hang directly on the level-4 net ``clknet_4_11_0_clk_core_regs``, 316 and
457 um from its driver.

The own core skew check on the rebuild's global route database (``5_1_grt.odb``, placement parasitics)
showed that they are also the earliest clk_core flip-flops:

- those two pins: 5.112 and 5.127 ns at ss
- the next pin: 5.282 ns
- the latest pin: 5.664 ns

Run R10's buffer beside the driver made them the latest instead. The nearest leaf buffers of the same
source, ``clkbuf_leaf_34`` (22 um away) and ``clkbuf_leaf_14`` (61 um away), give 5.420 and 5.489 ns,
inside the spread. With the two pins moved on that database, core skew went as follows:

- ss: 0.552 to 0.382 ns
- tt: 0.269 to 0.223 ns
- ff: 0.167 ns, unchanged

The ECO moves every register clock pin more than 300 um from such a driver. In these runs that was
the same two pins::

   ECO clock pin u_cb0/dout0\[0\]$_DFF_P_/CLK moved from clknet_4_11_0_clk_core_regs to clknet_leaf_14_clk_core_regs, whose driver lies 59 um away
   ECO clock pin u_est_in/buffer_words\[92\]$_DFFE_PP_/CLK moved from clknet_4_11_0_clk_core_regs to clknet_leaf_34_clk_core_regs, whose driver lies 23 um away

On R11's final database, the sign-off command's clock check passes every item:

- clock slew at tt: 120.44 ps (limit 150), against R8's 272.51 ps
- the check then fails only on the pending row, with "nothing fails under the pending row
  blencathra_eq:clocks: remove the row"

The own core skew check on R11 gives ss 0.561 ns (4.802 to 5.363), tt 0.359 ns and ff 0.266 ns,
against R8's 0.599 ns at ss. The extremes now lie in the slv gate's branch and at ``u_taps/dout0``.

Room for the ECO's new cells
----------------------------

In R8 the electrical misses were led by new ECO cells that the legalizer had placed away from where
the resizer sized them:

- ``eco_slewbuf_411577``: 14.73 ns at its input
- ``u_taps/hold11698``: 289.1 fF against 100.7

The room step sends each new cell that lies more than 5 um from the resizer's place back to that
place once. It then unlocks the unchanged cells within 5 um on each side of it, in its row and the
rows above and below.

A probe on the placed database dropped 40 ``buf_8`` cells onto the spine (not committed). Before
the step, 25 of them lay more than 5 um from their places (up to 18.8 um). After it, none did, and
88 cells shifted by at most 12.3 um.

On the routed block, the legalizer shifted the unlocked cells much farther than in the probe. R11's
stage lines::

   ECO sent back 120 new cells that the legalizer moved more than 5 um (farthest 514.70 um) and unlocked 1156 cells beside them
   ECO new cells: 36 of 173 more than 5 um from the repair's place (farthest 514.70 um, eco_slewbuf_6811641); 370 of 1156 unlocked cells shifted (farthest 142.80 um)
   ECO nets: 1748 stripped for rerouting

Most of R11's slew misses are on the nets of unchanged drivers, which the router routed again
longer. For example, ``u_despreader/_05778_`` (a ``buf_1`` with 10 loads) went to 10.43 ns.

R12b puts each shifted cell back once it moves more than 5 um::

   ECO put back 203 unlocked cells that the legalizer shifted more than 5 um (farthest 142.80 um)
   ...
   ECO new cells: 95 of 173 more than 5 um from the repair's place (farthest 514.70 um, eco_slewbuf_6811641); 105 of 763 unlocked cells shifted (farthest 4.60 um)
   ECO nets: 1161 stripped for rerouting

The farthest new cell, ``eco_slewbuf_6811641``, had its place 514.7 um from any room. Some places
that the resizer picks lie over macros or closed columns, and the step does not try those cells a
second time.

The ECO's own extracted figures
-------------------------------

Each ECO ends with ``5_4_eco_report.log``, which is setup at ss and hold at ff on the ECO's own
extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R11
     - R12a
     - R12b
   * - Setup at ss (ns)
     - -4.401 on 112 (TNS -112.7)
     - -1.501 on 107 (TNS -59.9)
     - -3.842 on 113 (TNS -77.7)
     - -4.319 on 114 (TNS -110.6)
   * - Hold at ff (ns)
     - met
     - -0.032 on 11
     - met
     - met
   * - Slew pins at ss
     - 157
     - 349
     - 157
     - 114
   * - Capacitance pins at ss
     - 14
     - 36
     - 16
     - 15
   * - Nets stripped
     - 919
     - 1,748
     - 922
     - 1,161
   * - Router violations after round 5
     - 5,336
     - 6,495
     - 5,157
     - 5,237
   * - Nets over their antenna ratio
     - 1,177
     - 1,195
     - 1,176
     - 1,179

The setup figure moves by 2.8 ns between runs whose changes touch no path of the worst endpoints.
R11's worst path, ``u_regenerator/operand_new[2]`` to ``acc_q[14]``, lies in the same regenerator
product tree as R8's. That spread is the router's: in the overflowing spine, each reroute changes
which nets come back long. R12b was kept for its electrical figures and met hold, not its setup.

R11's whole sign-off run
------------------------

``signoff run signoff/blencathra_eq.toml -j 7 --record --out build/signoff/whole`` ran at commit
99cb25e on R11's final database and took 23 min::

   FAIL  clocks       33 of 34 items passed, 901 s
   SIGNOFF FAIL blencathra_eq (not signed off): 22 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rest of the run:

- slack: setup -1.5013 ns at ss on 107 endpoints; hold -0.032 ns at ff on 11 endpoints
  (``u_regenerator/rb_din0[3]`` to ``u_rb0/u_macro/din0[3]``)
- electrical at ss: 349 slew and 36 capacitance pins
- DRC: 1,444 errors
- LVS: 159 shorts, and six wires at the edges of the SRAMs

The own checks (``make -k checks``) all passed on R11:

- scan shift: 16 chains
- four-state reset: 21 outputs
- core skew: as above
- idle power: 10.8%, 13.888 of 128.725 mW
- outline
- SRAM pin slew: worst 0.385 ns at ss

R12b's finish, whole sign-off run and own checks
------------------------------------------------

R12b's ECO results were finished with ``make finish NUM_CORES=12`` at commit 603bc3b (4 min). The
first whole sign-off run (-j 8, commit 603bc3b) failed only on the clocks row of ``signoff/pending``,
since every clock item passed. After that row was removed (commit d843eef), the run of record was
``signoff run signoff/blencathra_eq.toml -j 8 --record --out build/signoff/whole``, 25 min, which
wrote ``runs/signoff.csv``::

   OPEN  electrical   10 of 28 items passed, 420 s
   OPEN  slack        65 of 66 items passed, 430 s
   OPEN  antenna      0 of 1 items passed, 507 s
   PASS  clocks       33 of 33 items passed, 649 s
   OPEN  routing      4 of 17 items passed, 916 s
   OPEN  lvs          8 of 11 items passed, 962 s
   OPEN  drc          3 of 14 items passed, 1472 s
   SIGNOFF OPEN blencathra_eq (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its figures:

- setup: -4.319 ns at ss in func on 114 of 25,677 endpoints (TNS -110.6 ns), worst
  ``u_regenerator/operand_new[0]`` to ``acc_q[14]``
- hold: met in every mode at every corner (0.082 ns at worst)
- clock slew at tt: 120.69 ps
- electrical at ss: 114 slew and 15 capacitance pins (worst ``u_taps/u_macro/din0[14]`` at
  6.468 ns, and ``u_taps/hold11698/X`` at 325.4 fF against 100.7)
- electrical at tt: 24 and 5; at ff: 5 and 2
- router violations: 4,994 by sign-off's count
- DRC: 1,260 errors in 11 rules
- LVS: 216 shorts, and three wires at SRAM edges
- antennas: 1,179 nets

The hold buffer ``u_taps/hold11698`` is over its capacitance limit in R8 and R12b alike. It was sent
back to its place, and its net still spans the distance to its load.

The own checks (``make -k checks``, beside the first sign-off run) all pass:

- scan shift: 16 chains
- four-state reset: 21 outputs
- core skew: 0.583 ns at ss (4.698 to 5.281), 0.379 at tt, 0.282 at ff
- idle power: 10.8%, 13.878 of 128.554 mW
- outline
- SRAM pin slew: worst 0.415 ns at ss

Core skew at ss passes with 17 ps to spare. That is less than R11's 39 ps on the same tree, since
the routes of the clock nets that the ECO strips differ from run to run.

Not run or not resolved
-----------------------

- Setup, electrical, routing, DRC, LVS and antennas stay open. The room step lowered the slew misses
  from 157 to 114 but did not remove them: the nets that the router routes again in the spine still
  come back long.
- A new cell whose resizer place lies over a macro or a closed column is not retried, as with
  ``eco_slewbuf_6811641`` at 514.7 um.
- R12a's and R12b's ECOs ran at 4 threads, R11's at 12. Their figures hold at those thread counts
  only.

Revision B on R12b
------------------

``make revb NUM_CORES=4`` at commit 603bc3b placed the pins and repaired the port paths. It resized
one cell, as on R8. Its one-round detailed route then stopped::

   [ERROR DRT-1231] Pin u_regenerator/mac_left\[3\]$_DFFE_PN0P_/RESET_B does not have access point

Revision A's ECO already routes afresh the net of such a pin and tries again. Commit 55c8c1b gave
revision B the same step, by moving that procedure unchanged to ``flow/eco_route.tcl``.

With the reset net ``net9209`` routed afresh, the one round left 10,067 violations. Commit dbf8fb3
runs revision B's route for six rounds, as revision A's ECO does. At 8 threads, with the pin access
step, the rounds left 10,067, 9,820, 9,842, 9,238, 8,859 and 8,457 violations.

``make signoff-revb SIGNOFF_JOBS=7`` took 25 min::

   SIGNOFF FAIL blencathra_eq_eco (not signed off): 24 passed; failed: clocks; open: routing, antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels, faults

The clocks check failed only on the pending row ``blencathra_eq_eco:clocks``, since all 33 of its
items passed, and the row was removed. The later rounds also worked on revision A's markers, so
revision B ends with fewer of the sign-off command's router findings than revision A:

- router findings: 3,724 against 4,994
- DRC: 918 errors against 1,260
- LVS shorts: 180 against 216

Its other figures:

- setup: -4.319 ns on 123 endpoints (TNS -118.5 ns); hold met everywhere
- electrical at ss: 130 slew and 17 capacitance pins
- antennas: 1,176 nets

``make -k checks-revb`` passed every check:

- pin edges
- ECO count: 1 cell against 3%
- port budgets
- scan shift: 16 chains
- four-state reset
- core skew: 0.585 ns at ss
- idle power: 10.8%
- outline
- SRAM pin slew

After these runs, one comment in ``flow/eco_clock.tcl`` was corrected: it named the rebuild's
global route database after a synthesis run. That edit changes the ECO stage's input hash, so a
kept build runs the ECO again. The code is R12b's.

Probe: more router rounds on revision A
---------------------------------------

Revision B's later rounds cleared many of revision A's markers. So ``eco/route.tcl`` was run once
more, with six rounds at 12 threads, on a copy of R12b's revision A ECO database
(``5_4_eco.odb``). It ran in a fresh router session in a separate folder, and its output was not
kept.

The fresh session found the same pin without an access point, which the ECO's own session had not
reported::

   [ERROR DRT-1231] Pin u_regenerator/mac_left\[3\]$_DFFE_PN0P_/RESET_B does not have access point

With the reset net ``net9209`` routed afresh, the rounds left 9,566, 9,549, 9,546, 9,017, 8,459 and
8,024 router violations. Antennas were 1,180 nets, against R12b's 5,237 router violations and 1,179
nets.

The result was not extracted, finished or signed off. The router's own count is not the sign-off
command's: on revision B, 8,457 router violations were 3,724 sign-off findings. Whether such a
polish stage lowers revision A's sign-off figures remains open.
