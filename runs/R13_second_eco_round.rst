Runs N2, R13p, R13, R13q and R13b: pinned thread counts, a second ECO round and router rounds
==========================================================================================

These runs ran on this machine on R12b's kept build (``build/`` of the previous session) and in a
fresh clone beside it.

- N2: a fresh clone, ``make eco`` with each stage's thread count pinned in the Makefile (commit
  6d22ea9, then 118007e). Its databases are R12b's, bit for bit.
- R13p: the six extra router rounds of the earlier probe on R12b's ECO database, finished and judged
  by the sign-off command's layout checks.
- R13: a second ECO round (``make eco2``) on R12b's ECO database and its extracted wires.
- R13q: six router rounds (``make polish``) on R13, then finish and the whole sign-off run. This is
  the shipped layout of revision A.
- R13b: revision B on R13q, with a repair on its own extracted wires after its route.

Thread counts pinned (N2)
-------------------------

Runs repeat exactly only at the same thread count. Commit 6d22ea9 pins each stage's count in the
Makefile to the counts that made R12b: synthesis to global route 8 (``FLOW_CORES``), detailed route
12 (``ROUTE_CORES``), ECO 4 (``ECO_CORES``), finish 12 (``FINISH_CORES``), revision B's pins and
repair 4 and its route and finish 8, and the whole sign-off runs ``-j 8``. ``NUM_CORES`` now serves
only the reports and checks.

A fresh clone of commit 118007e ran ``make eco`` with an empty HOME in 2 h 14 min 45 s (wall clock),
beside other runs. Compared with R12b's build by ``cmp``:

- ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_1_place_gp_skip_io.odb``, ``3_place.odb``, ``4_cts.odb``:
  identical
- ``5_1_grt.odb``: differs in its bytes; its log differs only in the run time and the file hash of
  ORFS's summary line, and its metrics file ``5_1_grt.json`` is identical
- ``5_2_route.odb``, ``5_3_fillcell.odb`` and ``5_4_eco.odb``: identical. The router's counts were
  R12b's (93,961 down to 6,294), and the ECO's report after it reads as R12b's:
  ``setup WNS -4.319 ns TNS -110.564 ns ... slew pins 114, capacitance pins 15``
- the extracted SPEF files differ only in their ``*DATE`` line

Commit 118007e had changed ``flow/eco.tcl`` (the clock step can be skipped, and the router's reports
take the output's name), so N2 also shows that the first ECO round still gives R12b's database.

Router rounds on R12b's ECO database (R13p)
-------------------------------------------

The probe of the previous session ran six router rounds in a new session on a copy of R12b's
``5_4_eco.odb`` (9,566 down to 8,024 violations by the router's count). Its database was finished
(ORFS ``do-finish`` and ``do-gds`` at 12 threads) in a separate worktree and judged with
``signoff run signoff/blencathra_eq.toml --only routing,antenna,drc,lvs,parasitics,slack,clocks,electrical -j 6``
(about 25 min). Against R12b's whole run:

.. list-table::
   :header-rows: 1

   * - Figure
     - R12b
     - R13p
   * - Sign-off router findings
     - 4,994
     - 3,535
   * - DRC errors
     - 1,260
     - 883
   * - LVS shorts
     - 216
     - 152
   * - Wires at SRAM edges
     - 3
     - 2
   * - Antenna nets
     - 1,179
     - 1,180
   * - Setup at ss
     - -4.319 ns, 114 endpoints
     - -4.360 ns, 115 endpoints
   * - Slew and capacitance pins at ss
     - 114 and 15
     - 117 and 14
   * - Clocks
     - pass
     - pass

The rounds clear markers but leave timing as it was: the worst path still loses 4.8 ns in
``u_regenerator/g_product[0].u_product/_1613_`` (an ``a222oi_1``) driving 114 fF at 5.83 ns of slew.
Commit 5a7661d makes these rounds a stage (``make polish``, ``flow/polish.tcl``).

Second ECO round (R13)
----------------------

R12b's worst path shows why its ECO missed: its repair sized the cells on the wires of the route,
and the nets that its router then routed again in the spine came back longer. The second round runs
``flow/eco.tcl`` again on the first round's routed database with the first round's extracted wires
(``5_4_eco_after_*.spef``), without the clock step, which would otherwise put a second buffer in
front of each SRAM clock pin that the first round buffered (commit 118007e). The commands of the
``eco2`` stage ran by hand on the kept build at 4 threads (55 min). From its log::

   ECO figures 5_4_eco_after: setup WNS -4.319 ns TNS -110.564 ns (slow), ... slew pins 114, capacitance pins 15
   ECO clock step skipped: the clock tree stays as it is
   ECO figures after repair_design: setup WNS -1.016 ns TNS -35.543 ns (slow), ... slew pins 0, capacitance pins 0
   ECO cells: 42 added, 43 resized, 46 moved, 0 removed
   ECO nets: 339 stripped for rerouting
   ECO figures 5_5_eco_after: setup WNS -0.616 ns TNS -23.970 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 109, hold endpoints 0, slew pins 82, capacitance pins 12

Its router rounds went 27,610, 20,350, 19,676, 17,815, 16,850 and 16,351, against the first round's
5,237 at the end. The 339 rerouted nets land in the full spine.

The worst path after it (-0.616 ns on its own extraction) is again a net rerouted long:
``u_regenerator/g_product[0].u_product/_1489_``, a ``buf_1``, drives 204 fF at 3.71 ns of slew.

Router rounds on R13 (R13q)
---------------------------

The ``polish`` stage's commands ran by hand on R13 at 12 threads (25 min, beside the fresh clone's
route). A new router session on R13's database first finds 8,411 violations, and the six rounds end
at 7,360 (8,411, 8,395, 8,386, 8,063, 7,709, 7,360). Its first attempt stopped on the same pin as in
every session since R12b, and the stage routed that reset net afresh::

   Routing net9209 afresh, since u_regenerator/mac_left\[3\]$_DFFE_PN0P_/RESET_B has no access point

After the rounds, on both corners extracted by the flow::

   ECO figures 5_6_polish_after: setup WNS -0.608 ns TNS -23.980 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 109, hold endpoints 0, slew pins 73, capacitance pins 11

The finish (ORFS ``clean_finish`` and ``finish`` at 12 threads, 5 min) then gave ``6_final.odb``.

The same stages from a fresh clone (N3)
----------------------------------------

In N2's clone, updated to commit 700060d, ``make polish`` ran the ``eco2`` and ``polish`` stages
(1 h 36 min, beside the other runs). Make ran neither the ECO nor any stage before it again, since
their inputs' hashes were unchanged. Its ``5_5_eco.odb`` and ``5_6_polish.odb`` are identical
(``cmp``) to those of R13 and R13q, whose commands had run by hand, and its router counts are the
same, round for round.

Sign-off of revision A (R13q)
-----------------------------

``signoff run signoff/blencathra_eq.toml -j 8 --record --out build/signoff/whole`` at commit
700060d (31 min, beside revision B's stages) wrote ``runs/signoff.csv``::

   SIGNOFF OPEN blencathra_eq (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R12b
     - R13q
   * - Setup at ss, func
     - -4.319 ns, 114 endpoints, TNS -110.6 ns
     - -0.608 ns, 109 endpoints, TNS -23.98 ns
   * - Hold
     - met
     - met
   * - Slew and capacitance pins at ss
     - 114 and 15
     - 73 and 11
   * - Slew and capacitance pins at tt and ff
     - 24 and 5, 5 and 2
     - 12 and 1, none
   * - Sign-off router findings
     - 4,994
     - 3,353
   * - DRC errors
     - 1,260 in 11 rules
     - 834 in 10 rules
   * - LVS shorts, wires at SRAM edges
     - 216, 3
     - 154, 2
   * - Antenna nets
     - 1,179
     - 1,183
   * - Clock skew and slew (sign-off)
     - pass
     - pass, skew 0.572 ns, slew 120.9 ps
   * - Static drop
     - 0.50%
     - 0.50% (9.03 mV)

The worst setup path is ``u_regenerator/operand_q[4]`` to ``u_regenerator/acc_q[11]``. It loses
2.9 ns in ``u_regenerator/g_product[0].u_product/_1489_``, a ``buf_1`` that the second round's
router left driving 204 fF, whose pins are also the worst of the slew and capacitance lists.

``make -k checks`` passed on R13q's files:

- scan shift: 16 chains
- four-state reset: 21 outputs
- core skew: 0.583 ns at ss (4.699 to 5.283 ns), 0.379 at tt, 0.282 at ff
- idle power: 10.8% (13.877 of 128.589 mW)
- outline: die 1.132:1, utilization 45.0%
- SRAM pin slew: worst 0.415 ns at ss against 0.5

``make handoff REVISION=a NUM_CORES=2`` (run H5) built revision A's views on R13q, and their check
passed; ``make arcs`` wrote the arcs in ``doc/integration.rst``.

``signoff run signoff/blencathra_eq.toml --release -j 4 --out build/signoff/release`` at commit
4798af0 (run R13r, 40 min 22 s)::

   SIGNOFF FAIL blencathra_eq (not signed off): 23 passed; failed: mutants, routing, antenna, drc, lvs, slack, electrical; not applicable: frozen, rebuilt, levels, faults

``record`` passes, 17 of 17 items. ``mutants`` fails as before: 24 of 30 by the main bench alone.

Revision B on R13q (R13b)
-------------------------

``make revb`` ran on R13q's final database with the working tree of commit 4798af0, whose
``eco/revb.mk`` adds the repair on revision B's own extracted wires (1 h 4 min). The pins and the
port path repair ran as on R12b: 40 pins moved north, ``sym_ready`` at -0.041 ns on revision A's
wires before the repair and +0.129 ns after it, one cell resized. Its six router rounds went from
3,793 to 3,156 violations. Then both corners were extracted from the routed revision B, and the ECO
ran on them without the clock step, at 8 threads::

   ECO figures eco_4_route_after: setup WNS -1.290 ns TNS -32.631 ns (slow), hold WNS 0.000 ns TNS 0.000 ns (fast), setup endpoints 120, hold endpoints 0, slew pins 84, capacitance pins 12
   ECO cells: 15 added, 28 resized, 8 moved, 0 removed
   ECO nets: 151 stripped for rerouting

Its router rounds went 11,356, 5,874, 5,136, 4,664, 4,082 and 3,634.

``make -k checks-revb`` passed every check:

- pin edges: the 40 soft-symbol pins on the north edge above ``u_ws1``, on met2
- ECO count: 51 cells added, moved or resized, 0.05% against 3%; macros, tap cells and supply wiring
  unchanged
- port budgets: 35 ``est_*`` ports at 6.7 ns, 40 ``sym_*`` ports at 7.3 ns
- scan shift: 16 chains; four-state reset: 21 outputs
- core skew: 0.582 ns at ss, 0.377 at tt, 0.281 at ff
- idle power: 10.8% (13.875 of 128.616 mW)
- outline and SRAM pin slew

The first whole sign-off run of revision B was killed by the kernel for want of memory (47 GB) 13 min
in, while a fresh clone's router, revision A's release run and the own checks ran beside it. It ran
again alone but for the fresh clone's extraction:
``signoff run signoff/blencathra_eq_eco.toml -D reva=... -D revb=... -j 8 --record --out build/signoff/revb``::

   SIGNOFF OPEN blencathra_eq_eco (not signed off): 24 passed; open: routing, antenna, drc, lvs, slack, electrical; not applicable: rebuilt, levels, faults, record

- setup: -0.667 ns at ss on 102 endpoints (TNS -20.48 ns), worst ``u_regenerator/operand_new[2]`` to
  ``acc_q[38]``; hold met
- ``sym_ready``: 7 endpoints miss, worst -0.415 ns at ``u_sym_out/sym_data[2]`` (R12b: -1.168 ns on
  10)
- electrical: 64 slew and 10 capacitance pins at ss, none at tt or ff
- antennas: 1,180 nets, none a soft-symbol net
- routing: 3,456 sign-off router findings (R12b's revision B: 3,724); DRC: 841 errors in 9 rules (918);
  LVS: 147 shorts (180) and three wires at SRAM edges
- frozen: passes, 4 of 4 items

``make handoff REVISION=b NUM_CORES=2`` (run H5) built revision B's views on R13b, and their check
passed; its insertion delays are revision A's to within 2 ps.

No release run was made of revision B on R13b, for lack of time; R12rb is the last one.
