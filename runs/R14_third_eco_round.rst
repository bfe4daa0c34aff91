Runs R14, R14q, R14p, R14e, R14b, H6, N4, N5, R14r and R14rb: a third ECO round, and why the rounds miss
========================================================================================================

These runs ran on this machine on the kept build of the previous session (R13q's) and in the fresh
clone beside it.

- R14: a third post-route ECO round (``make eco3``) on R13q's polished database and its extracted
  wires.
- R14q: six router rounds on R14 (``make polish3``), then the finish, the whole sign-off run with
  ``--record`` and the own checks. This is the shipped layout of revision A.
- R14p: a probe of the ECO's timer (``make put-back-probe``, ``flow/put_back_probe.tcl``) on R13q.
- R14e: a probe ECO round on R14q that reads the extracted wires again after each legalization
  (``make eco-reread-probe``, ``flow/eco_reread_probe.tcl``). Its database is not shipped.
- R14b: revision B on R14q (``make revb``), its whole sign-off run with ``--record`` and its own checks.
- H6: the hand-off views of both revisions.
- N4: ``make signoff`` in the fresh clone of runs N2 and N3, at commit b797e7a (R13q and R13b).
- N5: ``make finish`` in the same clone at commit 4943c28, which ran ``eco3``, ``polish3`` and the
  finish.
- R14r and R14rb: the release runs of both revisions.

Third ECO round (R14)
---------------------

R13q's worst paths ran through nets that the second round's router had rerouted long
(``u_regenerator/g_product[0].u_product/_1489_``, a ``buf_1`` driving 204 fF at 3.71 ns of slew)
and through ``clkdlybuf4s15_2`` delay cells on data nets. Commit 0b29f6b adds the stages ``eco3``
(``flow/eco.tcl`` without the clock step on ``5_6_polish.odb`` and its extracted wires) and
``polish3`` (``flow/polish.tcl`` on its result); the two router sessions share one make macro. The
main build's stage hashes were set to the fresh clone's for the stages through ``polish``, whose
databases are identical (run N3), so ``make polish3`` ran only the new stages (68 min 12 s: 45 min
for the round, 22 min for the router rounds). From the round's log::

   ECO figures 5_6_polish_after: setup WNS -0.608 ns TNS -23.980 ns (slow), ... slew pins 73, capacitance pins 11
   ECO figures after repair_design: setup WNS -0.547 ns TNS -22.075 ns (slow), ... slew pins 0, capacitance pins 0
   ECO put back 90 resized cells that the legalizer moved more than 5 um (farthest 149.88 um)
   ECO figures after legalization, round 1: setup WNS 0.000 ns TNS 0.000 ns (slow), ... slew pins 0, capacitance pins 0
   ECO cells: 14 added, 26 resized, 3 moved, 0 removed
   ECO nets: 127 stripped for rerouting
   ECO figures 5_7_eco_after: setup WNS -0.505 ns TNS -16.406 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 93, hold endpoints 0, slew pins 51, capacitance pins 10

Its router rounds went 11,222, 5,615, 5,293, 4,606, 4,077 and 3,669, against the second round's
16,351. The router rounds after it (R14q) went 3,670, 3,670, 3,670, 3,435, 3,344 and 3,071, and
then::

   ECO figures 5_8_polish_after: setup WNS -0.510 ns TNS -15.767 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 92, hold endpoints 0, slew pins 51, capacitance pins 10

No router session of this session stopped on a pin without an access point (no DRT-1231 in the logs
of R14, R14q, R14e or revision B's repair), so the reset net ``net9209`` of every session since R12b
was not routed afresh.

Sign-off of revision A (R14q)
-----------------------------

The finish took 5 min 50 s (ORFS ``clean_finish`` and ``finish`` at 12 threads). Then
``signoff run signoff/blencathra_eq.toml -j 8 --record --out build/signoff/whole`` (32 min, beside
revision B's stages and the fresh clone's run) wrote ``runs/signoff.csv``::

   SIGNOFF OPEN blencathra_eq (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R13q
     - R14q
   * - Setup at ss, func
     - -0.608 ns on 109 endpoints (TNS -23.98)
     - -0.510 ns on 92 endpoints (TNS -15.77)
   * - Hold
     - met
     - met (0.099 ns at ff)
   * - Slew and capacitance pins at ss
     - 73 and 11
     - 51 and 10
   * - Slew and capacitance pins at tt
     - 12 and 1
     - none
   * - Sign-off router findings (shorts)
     - 3,353 (924)
     - 2,923 (781)
   * - DRC errors
     - 834 in 10 rules
     - 677 in 10 rules
   * - LVS shorts, wires at SRAM edges
     - 154, 2
     - 110, 3
   * - Antenna nets
     - 1,183
     - 1,183
   * - Static drop
     - 0.50% (9.03 mV)
     - 0.50% (9.04 mV)

The worst path is now ``u_regenerator/operand_new[2]`` to ``acc_q[38]`` (-0.510 ns), through two
``clkdlybuf4s15_2`` cells on data nets (``u_regenerator/_09422_`` and
``g_product[2].u_product/_0766_``, 0.83 and 0.97 ns) that no round resized. The worst slew pin is
``u_reg_port/pin_wdata[2]$_DFF_P_/D`` at 2.039 ns. ``_1489_`` is now a ``buf_4``.

``make -k checks`` (25 min 39 s) passed every check:

- scan shift: 16 chains; four-state reset: 21 outputs
- core skew: 0.586 ns at ss (4.697 to 5.283 ns), 0.380 at tt, 0.283 at ff. The tree is R12b's, but
  the spread at ss grew by 3 ps over R13q's 0.583 ns, so 14 ps of margin remain.
- idle power: 10.8% (13.876 of 128.606 mW)
- outline: die 1.132:1, utilization 45.0%, every pin on its edge
- SRAM pin slew: worst 0.415 ns at ss against 0.5

Why each round reports zero and misses (R14p, R14e)
---------------------------------------------------

Every post-route round since R8 has ended its repair with no violation in its own timer, and every
one has missed once routed. The records so far put this down to the nets that the router reroutes in
the spine coming back long. R14's log shows a second cause: the legalizer moved 90 of the resized
cells more than ``ECO_MAX_DISPLACEMENT`` (5 um), so ``put_back_far_cells`` gave them their old master
and place back, and yet the timer after legalization still showed no violation.

Probe R14p (``make put-back-probe``, about 2 min at 4 threads) loads R13q's polished database and
its extracted wires as the ECO does, then:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at ss
     - Slew, capacitance pins
   * - on the extracted wires
     - -0.608 ns, 109 endpoints
     - 73, 11
   * - ``_1489_`` resized to ``buf_4`` by ``replace_cell``
     - -0.547 ns, 109 endpoints
     - 62, 10
   * - ``_1489_`` given ``buf_1`` back through the database
     - -0.608 ns, 109 endpoints
     - 73, 11
   * - ``repair_design`` as the ECO runs it (59 resized, 6 buffers)
     - -0.547 ns, 106 endpoints
     - 2, 0
   * - the 59 resized cells given their old masters back
     - -0.547 ns, 105 endpoints
     - 2, 0
   * - the extracted wires read again
     - -0.608 ns, 109 endpoints
     - 73, 11

A cell that the timer's own ``replace_cell`` resizes and the database puts back is timed on its
wires again. A cell that the resizer resizes keeps the resizer's Steiner estimate on its nets after
it is put back, although its routed wires stay as they were. Each round therefore reports zero and
leaves the put-back cells' paths as they were, and its later rounds (``ECO_PLACE_ROUNDS``) find
nothing to repair.

Probe R14e (``make eco-reread-probe``, 39 min 46 s at 4 threads) runs ``flow/eco.tcl`` unchanged on
R14q, but after each pass of its legalization reads the extracted wires of every net again and
estimates only the nets of the cells that the ECO added, resized or moved::

   ECO put back 85 resized cells that the legalizer moved more than 5 um (farthest 149.88 um)
   ECO figures probe pass 1, on the extracted wires of unchanged cells: setup WNS -0.418 ns TNS -10.781 ns (slow), ... setup endpoints 77, ... slew pins 40, capacitance pins 9
   ECO put back 30 resized cells that the legalizer moved more than 5 um (farthest 47.76 um)
   ECO figures probe pass 2, ...: setup WNS -0.418 ns TNS -10.187 ns (slow), ... setup endpoints 76, ... slew pins 40, capacitance pins 9
   ECO put back 31 resized cells that the legalizer moved more than 5 um (farthest 47.76 um)
   ECO figures probe pass 3, ...: setup WNS -0.418 ns TNS -9.497 ns (slow), ... setup endpoints 73, ... slew pins 40, capacitance pins 9
   ECO cells: 5 added, 17 resized, 6 moved, 0 removed
   ECO figures 5_9_reread_after: setup WNS -0.482 ns TNS -12.129 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 84, hold endpoints 0, slew pins 39, capacitance pins 5

Its router rounds went 8,479 to 2,958. With the wires read again, the timer's view before the route
(40 slew pins) matches the routed result (39), so the view is now honest, and it shows that the
repair cannot place its fixes: the second and third passes resize 31 and 34 cells, and 30 and 31 of
them go back. ``repair_design`` runs only once, before the loop, so the later passes do not touch
the 40 slew pins at all. The cure is in the ECO itself: read the wires again after each put-back
(as R14e does), make room for a resized cell as ``flow/eco_room.tcl`` does for new ones, or let the
repair buffer where it cannot upsize, and run ``repair_design`` in each pass. A change to
``flow/eco.tcl`` reruns all three rounds from the routed database (about 3 h 20 min at the pinned
counts), so it was not made in this session. R14e's database is not shipped: it would need its own
router rounds, finish and sign-off run, and revision B again on it.

Revision B on R14q (R14b)
-------------------------

``make revb`` on R14q's final database (57 min 52 s). Its repair on its own wires::

   ECO cells: 5 added, 17 resized, 6 moved, 0 removed
   ECO nets: 86 stripped for rerouting

Its router rounds went 8,190, 4,105, 3,602, 3,283, 2,942 and 2,707. Then
``signoff run signoff/blencathra_eq_eco.toml -D reva=... -D revb=... -j 8 --record --out build/signoff/revb``
(27 min 11 s)::

   SIGNOFF OPEN blencathra_eq_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels, faults, record

- setup: -0.507 ns at ss on 88 endpoints (TNS -13.19 ns); hold met
- ``sym_ready``: 6 endpoints miss, worst -0.507 ns at ``u_sym_out/sym_data[2]`` (R13b: -0.415 ns on
  7), through ``u_sym_out/_1224_``, a ``clkbuf_8`` that drives 511 fF to ten mux selects, whose far
  pins see 1.8 ns of slew. The worst other path is ``u_regenerator/operand_new[0]`` to ``acc_i[40]``
  at -0.496 ns.
- electrical: 44 slew and 7 capacitance pins at ss, none at tt or ff
- antennas: 1,180 nets, none a soft-symbol net
- routing: 2,572 sign-off router findings (R13b: 3,456); DRC: 640 errors in 10 rules (841); LVS: 113
  shorts (147) and three wires at SRAM edges
- frozen: passes, 4 of 4 items; sign-off counts 5 cells added, 17 resized and 14 moved

``make -k checks-revb`` (24 min) passed every check:

- pin edges: the 40 soft-symbol pins on the north edge above ``u_ws1``, on met2
- ECO count: 28 cells added, moved or resized, 0.03% against 3%; macros, tap cells and supply wiring
  unchanged
- port budgets: 35 ``est_*`` ports at 6.7 ns, 40 ``sym_*`` ports at 7.3 ns
- scan shift: 16 chains; four-state reset: 21 outputs
- core skew: 0.586 ns at ss, 0.381 at tt, 0.283 at ff
- idle power: 10.8% (13.877 of 128.619 mW)
- outline and SRAM pin slew

Hand-off views (H6)
-------------------

``make handoff REVISION=a NUM_CORES=2`` built revision A's views on R14q in 6 min 44 s, and
``make handoff REVISION=b NUM_CORES=2`` revision B's on R14b in 5 min 56 s; both view checks passed
(0 checks failed). ``make arcs`` wrote the arc tables in ``doc/integration.rst``. The mean core
clock insertion at ss is 4.949 ns on R14q and 4.951 ns on R14b, as on R13q.

make signoff from a fresh clone (N4)
------------------------------------

The clone of runs N2 and N3, pulled to commit b797e7a, ran ``make signoff`` with an empty HOME and
only PATH, PDK_ROOT and PYTHON_EXE set (2 h 55 min, beside the other runs). Make ran no stage up to
``polish`` again, since their inputs' hashes were unchanged, and then ran the finish, revision A's
whole sign-off run, revision B's stages, revision B's sign-off run and the own checks of both.

- Revision A's whole run: SIGNOFF OPEN, 23 passed, the same six open; ``record`` passes 17 of 17
  items, so its recorded figures equal R13q's; ``lock`` is N/A, since the clone has no lock folder
  beside it.
- Revision B's stages ran to ``6_final`` at the pinned counts.
- Revision B's sign-off run was killed by the kernel's out-of-memory killer 14 min in (``make[1]:
  *** [eco/revb.mk:85: signoff-revb] Killed``), while this session's probes R14p, revision B's stages
  and revision A's checks took memory beside it. ``make signoff`` therefore ended with status 2.
- The own checks of both revisions all passed: scan shift, four-state reset, core skew (0.583 ns at
  ss), idle power, outline, SRAM pin slew, pin edges, ECO count and port budgets.

``make signoff-revb SIGNOFF_JOBS=8`` in the clone, with the same environment, then ran revision B's
sign-off run alone but for this session's release run (25 min 57 s)::

   SIGNOFF OPEN blencathra_eq_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: lock, rebuilt, levels, faults

Its ``record`` passes 17 of 17 items, so revision B's recorded figures of R13b hold from the clone,
and ``frozen`` passes. So every part of ``make signoff`` at commit b797e7a has run from the clone
and given the recorded figures, but in two invocations rather than one.

The new stages from the fresh clone (N5)
----------------------------------------

The same clone, pulled to commit 4943c28, ran ``make finish`` with the same environment (53 min 44
s). Make ran ``eco3``, ``polish3`` and the finish, and nothing before them. Compared with the kept
build by ``cmp``:

- ``5_7_eco.odb``, ``5_8_polish.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.v`` and
  ``6_final.def``: identical; the router counts were R14's and R14q's, round for round, and the
  timing report after the router rounds reads as R14q's (``setup WNS -0.510 ns TNS -15.767 ns ...
  slew pins 51, capacitance pins 10``)
- ``6_final.spef``: differs only in its ``*DATE`` line
- ``6_final.gds``: differs only in the dates of its library and structure header records (BGNLIB and
  BGNSTR); all 18,704,272 other records are identical

So the shipped layout of revision A comes from the committed flow: N2, N3 and N5 together rebuilt
every stage from the sources to GDS in the fresh clone at the pinned thread counts.

Release runs (R14r, R14rb)
--------------------------

``signoff run signoff/blencathra_eq.toml --release -j 4 --out build/signoff/release`` at commit
4943c28 (run R14r, 34 min 33 s)::

   SIGNOFF FAIL blencathra_eq (not signed off): 23 passed; failed: mutants, routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/blencathra_eq_eco.toml -D reva=... -D revb=... --release -j 4 --out build/signoff/release_b``
at the same commit (run R14rb, 31 min)::

   SIGNOFF FAIL blencathra_eq_eco (not signed off): 24 passed; failed: mutants, routing, antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels, faults

On both, ``record`` passes 17 of 17 items, and ``mutants`` fails as before: 24 of 30 by the main
bench alone (80% against 85%).

Not run
-------

- The ECO cure that R14p and R14e point to was not made (see above).
- ``make signoff`` did not run in one invocation from a fresh clone at the shipped commit. The clone
  ran it at commit b797e7a (N4, with revision B's sign-off run again by hand after the kernel killed
  it), then the new stages at 4943c28 (N5); revision B on R14q and both sign-off runs on R14q and
  R14b ran in the kept build.
