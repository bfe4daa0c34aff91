Run E2: revision B by ECO
========================

E2 put the scripts of revision B (``eco/``) and its checks through the stages of revision A that the
main build had reached. It used copies of that build's ``3_place.odb``, ``4_cts.odb`` and
``5_1_grt.odb`` (the flow of commit 6b3c442) in ``build/trial``, on three threads. Revision A's final
database came at 17:22, so only the first session of the ECO ran on it, and its detailed route was
stopped (last section).

Trials of the pin move and the repair
-------------------------------------

Each trial ran the first session of the ECO, which moves the pins, repairs the port paths and routes
the changed nets globally. The databases of those stages carry no parasitics, so the port paths were
timed with wires estimated from placement::

   make revb-grt REVA_DB=build/trial/grt/5_1_grt.odb REVA_SPEF= REVB_RESULTS=build/trial/grt/revb \
     REVB_REPORTS=build/trial/grt/revb REVB_LOGS=build/trial/grt/revb NUM_CORES=3

The pin placer put the 40 soft-symbol pins on met2 between x = 2,183.85 and 2,269.41 um, at the
east end of the north edge above ``u_ws1``, and no other pin moved::

   [INFO PPL-0067] Restrict pins [ sym_code[0] sym_code[1] sym_code[2] sym_code[3] sym_data[0] ... ] to region 1592.98u-2276.08u at the TOP edge.
   Moved 40 soft-symbol pins to the north edge from 1592.98 to 2276.08 um and stripped their nets
   Longest soft-symbol port net 72.53 um, sym_data[5] to output8093

With the clock tree built, every port path meets revision B's budgets, so the script left setup and
hold unrepaired and changed no cell. The incremental global route took the 40 soft-symbol nets.

.. list-table:: Worst port-path slack at the slow corner before repair, placement parasitics (ns)
   :header-rows: 1

   * - Ports
     - Setup, ``4_cts``
     - Hold, ``4_cts``
     - Setup, ``5_1_grt``
     - Hold, ``5_1_grt``
   * - ``est_valid``, ``est_last``, ``est_data``
     - 3.443
     - 0.176
     - 3.437
     - 0.173
   * - ``est_ready``
     - 4.506
     - 0.507
     - 4.498
     - 0.510
   * - ``sym_ready``
     - 0.532
     - 0.251
     - 0.532
     - 0.251
   * - ``sym_valid``, ``sym_stream``, ``sym_last``, ``sym_data``, ``sym_code``
     - 3.777
     - 0.253
     - 3.777
     - 0.253

.. list-table:: First session of the ECO by trial
   :header-rows: 1

   * - Start
     - Cells the repair may change
     - Cells changed
     - Nets routed globally
     - Time
   * - ``3_place.odb``
     - 150
     - 73 resized
     - 125
     - 3 min 33 s
   * - ``4_cts.odb``
     - 184
     - none
     - 40
     - 3 min 8 s
   * - ``5_1_grt.odb``
     - 184
     - none
     - 40
     - 2 min 39 s

The trial on the placed database, which has no clock tree, timed the port paths at -21.3 ns and ran
``repair_timing`` on them. It resized 73 port buffers and legalized them with up to 85.8 um of
displacement, which showed the repair and legalization steps working but says nothing of timing.
Every trial filled the whole core with fill cells (160,993 on the global route), because those
stages have none yet. On revision A's final database the script clears and refills only the gaps
around changed cells.

Checks on the trials
--------------------

The checks of revision B ran on the trial of ``5_1_grt.odb``, with that database as revision A. The
scan chain and synthesis reports were missing from the main build's report folder, so
``scan_chains.txt`` and ``synth_units.txt`` were taken from its logs, where the flow prints each file
in full after writing it (``3_1_place_gp_skip_io.log`` and ``1_synth.log``).

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``check-pin_edges``
     - ``eco_1_pins.odb``
     - ``PIN EDGES PASS``, 40 pins on met2 as the south pins, no overlap
   * - ``check-pin_edges-bad``
     - the same, with ``sym_valid`` put back east
     - ``FAIL: sym_valid at (2289.54, 1968.11) um is not on the north edge above u_ws1``
   * - ``check-eco_count``
     - ``5_1_grt.odb``, ``eco_2_repair.odb``
     - ``ECO COUNT PASS``, 0 of 102,036 standard cells changed (3% is 3,061), 9 macros, 27,236 tap
       cells and the supply wiring unchanged
   * - ``check-eco_count-bad``
     - the same, every twentieth cell moved by a site
     - ``FAIL: 5101 cells added, moved or resized, 5.00% against 3%``
   * - ``check-scan_shift-revb``
     - netlist written from ``eco_3_grt.odb``
     - ``SCAN SHIFT PASS: 16 chains`` (3 min 40 s, most of it the Verilator build)
   * - ``check-reset_four_state-revb``
     - the same netlist
     - ``RESET FOUR-STATE PASS: 21 outputs``
   * - ``check-outline-revb``
     - ``eco_3_grt.odb``
     - ``OUTLINE PASS``, every signal pin on its edge with the soft symbols north

Sign-off's ``frozen`` check compared the trial with its start (``signoff run
signoff/blencathra_eq_eco.toml --only frozen -D reva=... -D revb=...``, the start and the trial
linked in as ``6_final.odb``). It passed its four items, ``clock_tree``, ``logic``, ``outline`` and
``ports``, on both the placed and the global-route trial. On the placed trial it counted 73 cells
resized and 64 moved, as ``eco_count.py`` did (64 of its 73 resized cells moved as well).

An early run of the configuration on the global-route trial of ``4_cts.odb`` (``signoff run
signoff/blencathra_eq_eco.toml --early build/trial/cts/revb/eco_3_grt.odb -j 3``) passed lock,
placement, exceptions, constrained and sdc in 8 min. The same configuration without
``eco/constraints/blencathra_eq_revb.sdc`` failed ``sdc`` in shift and capture only::

   fail input_delay/shift: est_data[0], est_data[10], est_data[11] and 31 more: [0, 5.3] ns as written at ss_100C_1v60 (min at most 0, max at least 6.7); sym_ready: [0, 5.3] ns as written at ss_100C_1v60 (min at most 0, max at least 7.3)

In func the locked entries for ``est_*`` and ``sym_*`` match first and bind at 5.3 ns, so sign-off
does not hold the functional mode to revision B's budgets. ``check-port_budgets`` was added for
them. It passed on the trial's written constraints and failed on revision A's::

   PASS: 35 est_* ports have a -max delay of at least 6.7 ns (lowest 6.7)
   PASS: 40 sym_* ports have a -max delay of at least 7.3 ns (lowest 7.3)
   FAIL: 35 of 35 est_* ports have a -max delay below 6.7 ns, as low as 5.3 ns (est_data[0] est_data[10] est_data[11])

Finish and GDS
--------------

The finish and GDS steps of ``eco/revb.mk`` ran as flow variant ``finishtrial`` on the global-route
trial of ``4_cts.odb`` in place of a routed database. Metal fill, the final database, its DEF and
netlist were written, and the final report then stopped, as it must without wires::

   [WARNING RCX-0107] Nothing is extracted out of 101354 nets!
   Error: final_report.tcl, 61 cannot read file .../finishtrial/6_final.spef.

ORFS's ``do-gds`` then wrote ``6_final.gds`` (130,371,936 bytes) in 25 s with the fill layers mapped,
and KLayout found every LEF cell in the GDS files.

On revision A's final database
------------------------------

Revision A's ``6_final.odb``, ``.spef``, ``.sdc`` and ``.v`` and its ``1_2_yosys.v`` were copied from
the main build at 17:34, after its GDS. A waiting script had started to copy them at 17:25, once the
SPEF was whole, and stopped there because ``6_final.sdc`` was not yet written (17:33). ``make revb
NUM_CORES=4`` then ran the first session in 5 min 47 s::

   Removed 330822 fill shapes
   Moved 40 soft-symbol pins to the north edge from 1592.98 to 2276.08 um and stripped their nets
   Longest soft-symbol port net 72.53 um, sym_data[5] to output8093
   Port paths meet the hold margin of 0.0 ns, so hold is not repaired
   Cleared 122 fill cells around 1 new and resized cells
   Repair added 0 cells, resized 1 and moved 0
   Stripped 2 nets of changed cells
   [INFO GRT-0014] Routed nets: 42

With revision A's extracted parasitics, ``sym_ready`` missed its new 7.3 ns budget, so
``repair_timing`` ran. It found 78 failing endpoints, most of them revision A's own inside the
block (worst -0.412 ns at ``u_despreader/delay1_i[20]``), which it could not touch, and sized
``u_sym_out/_1224_`` up from ``buf_2`` to ``clkbuf_4``. The legalizer moved that cell 13.2 um.

.. list-table:: Worst port-path slack at the slow corner, revision A's extracted parasitics (ns)
   :header-rows: 1

   * - Ports
     - Setup before
     - Setup after
     - Hold
   * - ``est_valid``, ``est_last``, ``est_data``
     - 3.461
     - 3.461
     - 0.135
   * - ``est_ready``
     - 4.218
     - 4.218
     - 0.590
   * - ``sym_ready``
     - -0.127
     - 0.065
     - 0.284
   * - ``sym_valid``, ``sym_stream``, ``sym_last``, ``sym_data``, ``sym_code``
     - 3.336
     - 3.336
     - 0.287

The checks on ``eco_3_grt.odb``, the global route of revision B, with revision A's ``6_final.odb`` as
the start:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-pin_edges``
     - ``PIN EDGES PASS``
   * - ``check-eco_count``
     - ``ECO COUNT PASS``, 1 of 102,036 standard cells resized (and moved), none added or moved
       otherwise, against 3,061 allowed
   * - ``check-port_budgets`` on ``eco_3_grt.sdc``
     - ``PORT BUDGETS PASS``
   * - sign-off ``frozen`` (``--only frozen -D revb=build/trial/B1_grt -j 1``)
     - ``PASS frozen 4 of 4 items passed, 416 s``, with ``cells_resized`` 1, ``cells_moved`` 1 and
       ``nets_rerouted`` 43

The detailed route (``eco/route.tcl``) started at 17:41 and was stopped after 1 min 13 s of pin
access, which had reached 3,000 pins. At that rate it could not end before 18:00, and the threads
were given to the checks above.

Not run
-------

The detailed route, antenna check, fill, final report and GDS of revision B, so there is no
``6_final`` of revision B. Sign-off's whole run of ``signoff/blencathra_eq_eco.toml``
(``build/signoff/revb_B1``), core skew and idle power on revision B, and the hand-off of revision B
did not run. Scan shift, four-state reset and outline ran on the trial only. The final report of the
finish step has not run on a routed database of revision B.
