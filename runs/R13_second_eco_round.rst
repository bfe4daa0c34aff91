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
