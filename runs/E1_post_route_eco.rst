Run E1: the post-route ECO
==========================

The ``eco`` stage runs between ``route`` and ``finish``. It extracts both corners of the router's own
``5_3_fillcell.odb`` as sign-off does (the PDK's ``rules.openrcx.sky130A.max.calibre`` at slow and
``min`` at fast, with sign-off's cut resistances), reads them with ``read_spef -corner``, and repairs
slew, capacitance, setup and hold on them while the clock tree is held. Only new and resized cells are
legalized, the wires of every net whose pins changed or moved are destroyed and routed again, and
antennas are repaired in bounded rounds. The result, ``5_4_eco.odb``, is copied over ``5_route.odb``
for ``finish``, and both corners are extracted again for the figures after the ECO. You run it with
``make eco NUM_CORES=4``, and ``make check-eco-bad`` shows that it stops when a clock cell changes.

E1 proved the stage on ORFS's own gcd (commit abd7277) and then ran it on the routed database of run
R6n until the time set for it ran out.

Proof on gcd
------------

gcd was built with ORFS in ``build/gcd`` with the project's corners (``CORNERS = slow fast``,
``ss_100C_1v60`` and ``ff_n40C_1v95``), flat names from a hierarchical synthesis as in the project,
and a 4.0 ns clock, which the slow corner misses by 1.87 ns. So that every repair has work, the ECO
read the routed block's own SDC with two lines added: ``set_clock_uncertainty -hold 0.5`` and
``set_max_transition 0.5``. A script ran the stage's steps in the order of the ``make eco`` recipe,
with ``NUM_CORES=3``, in 84 s::

   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0039] Resized 18 instances.
   [INFO RSZ-0038] Inserted 7 buffers in 11 nets.
   [INFO RSZ-0040] Inserted 11 buffers.
   [INFO RSZ-0051] Resized 12 instances: 12 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   ECO cells: 46 added, 24 resized, 0 moved, 0 removed
   Clock tree held: 5 cells and 6 nets as routed
   ECO nets: 143 stripped for rerouting
   [INFO DRT-0199]   Number of violations = 112.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: gcd before and after the ECO, on extracted parasitics
   :header-rows: 1

   * - Figure
     - Routed (``5_3_fillcell.odb``)
     - After the ECO (``5_4_eco.odb``)
   * - Setup WNS, TNS at slow (ns)
     - -1.869, -46.690
     - -1.920, -48.175
   * - Setup endpoints failing
     - 47
     - 52
   * - Hold WNS, TNS at fast (ns)
     - -0.068, -0.347
     - 0.000, 0.000
   * - Hold endpoints failing
     - 11
     - 0
   * - Pins over the slew limit, over the capacitance limit
     - 47, 0
     - 0, 0
   * - Router violations
     - 0
     - 0
   * - Nets breaking antenna rules
     - 0
     - 0
   * - Signal wire length
     - 8,247 um
     - 9,214 um

Hold and slew were closed. Setup cannot close at this clock, and the hold buffers and rerouted nets
cost it 51 ps. Estimated on the changed nets, setup stood at -1.818 ns after repair, so the reroute
came out 0.10 ns worse than the estimate on a block where a quarter of the nets were rerouted. A fresh
session read ``5_4_eco.odb`` as routed (``design_is_routed`` 1), with no marker from ``check_drc`` and
no antenna violation. The bad case ``tests/cases/eco_clock_resize.tcl``, which resizes a clock buffer
after the repair, stopped the stage before it wrote a database::

   Resized clkbuf_2_0__f_clk from clkbuf_16 to clkbuf_4
   FAIL: clock cell clkbuf_2_0__f_clk was resized, moved or removed

gcd has no antenna violation, so a second trial cut the antenna ratio of met1 to met4 to 10 in the
ECO's session (``tests/cases/eco_antenna_ratio.tcl``). Diodes cannot meet that ratio, so each round
finds the same nets again. The first round placed 517 diodes and routed clean in four rounds of the
router (189, 39, 53 and 0 violations). The second found no room for its diodes, and the stage removed
them and carried on to fill and save::

   [ERROR DPL-0036] Detailed placement failed.
   ECO antenna repair round 2 stopped with DPL-0036, and its diodes were removed

What failed on the way
----------------------

Three faults of the first version showed on gcd.

- With the changed nets estimated from global routes, ``repair_design`` stopped at once. The routes
  that the global router rebuilds from a routed database's guides do not reach every pin::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'dpath/sub/_175_/Y' and net
     'net52' at grid (86250, 65550): found route to 1 pins, expected 2

  The stage now estimates the nets that it changes from Steiner trees and keeps the extracted
  parasitics of all others. ``repair_timing`` switches to routing estimates on any routed block, so
  ``design_is_routed`` answers 0 while the repairs run.
- ``repair_antennas`` ahead of the first reroute, meant to save a round, wrote wires from the global
  routes onto the stripped nets (197 nets without wires before it, 21 after). The router took those as
  existing routes, reached 8,966 violations at 70% of its first round and stopped with DRT-1231. The
  repair now waits until every net is routed, and the first reroute went from 112 violations to none
  in four rounds.
- With ``set_max_transition 0.3``, ``repair_design`` did not finish on gcd: after 210 of 513 drivers
  it spent minutes relevelizing the timing graph, with and without the extracted parasitics. The
  trial therefore uses 0.5 ns.

Rehearsals on run R6n's databases
---------------------------------

Run R6n routes without antenna repair at global route, since R6's incremental route after one round
of 6,877 diodes had not ended after 49 minutes. One round of ``repair_antennas -iterations 1
-ratio_margin 30 -allow_congestion`` on R6n's ``5_1_grt.odb``, three threads, took 236 s::

   [INFO GRT-0302] Inserted 476 jumpers for 403 nets.
   [INFO GRT-0015] Inserted 6831 diodes.

``check_antennas`` counted 1,207 nets over the rules before it and 270 after, so the ECO's antenna
rounds run with ``-allow_congestion``.

The repair half of the stage also ran on R6n's ``4_cts.odb``, with placement estimates written as SPEF
in place of the extraction and the global routes left out. It held 2,432 clock nets and 2,425 of the
2,429 cells that drive them (the other four are clock gates), ran ``flow/detail_place.tcl`` with the
unchanged cells locked, and passed the clock tree check. It also showed 84 pins over the slew limit
that ``repair_design`` passes over, because the timer holds their drivers constant
(``g_lane[1].u_lane/u_real/_147_/Y`` has logic value 0 and no path).

Run on R6n
----------

R6n's route ended at 17:20 UTC with 6,294 router violations, 1,173 nets over the antenna rules and
5,558,193 um of signal wire (81% utilization). Its build was copied into ``build/flow`` and
``make eco NUM_CORES=4`` started at 17:21:38, from commit abd7277. Both corners were extracted in
1.5 min (101,624 nets each). The ECO session read them in 78 s, and its repairs took 168 s::

   [INFO RSZ-0034] Found 203 slew violations.
   [INFO RSZ-0036] Found 21 capacitance violations.
   [INFO RSZ-0039] Resized 157 instances.
   [INFO RSZ-0038] Inserted 30 buffers in 78 nets.
   [INFO RSZ-0094] Found 121 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 41 buffers.
   [INFO RSZ-0051] Resized 114 instances: 114 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 27 instances.
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 41 hold buffers.
   Moved 7 cells from over the macro columns to the spine
   ECO cells: 112 added, 271 resized, 0 moved, 0 removed
   Clock tree held: 2429 cells and 2432 nets as routed
   ECO nets: 1072 stripped for rerouting

The 41 hold endpoints are those within the flow's hold margin of 0.1 ns. The incremental global route
of the 1,072 nets took 138 s. The detailed route started at about 17:34 and was stopped at 17:45
during its pin access, after 30,000 of the 65,478 groups that R6n's own route counts (6 min 33 s there
on 12 threads). The stage therefore wrote no database, and nothing after the repair was measured.

.. list-table:: R6n before the ECO and after its repair
   :header-rows: 1

   * - Figure
     - Routed, extracted
     - After repair, changed nets estimated
   * - Setup WNS, TNS at slow (ns)
     - -0.868, -42.433
     - 0.000, 0.000
   * - Setup endpoints failing
     - 151
     - 0
   * - Hold WNS, TNS at fast (ns)
     - 0.000, 0.000
     - 0.000, 0.000
   * - Pins over the slew limit, over the capacitance limit
     - 328, 16
     - 218, 3
   * - Router violations
     - 6,294
     - not reached
   * - Nets breaking antenna rules
     - 1,173
     - not reached

The right-hand column is not a result of the stage: on gcd the routed block came out 0.10 ns worse
than the same estimate. The 218 pins left over the slew limit were not sorted by cause. The SPEF gave no
parasitics for 9,050 drivers: 1,124 dummy loads of the clock tree, 7,862 tie-cell outputs and 64 SRAM
outputs.

Not run
-------

On R6n, the detailed route, the antenna rounds, the extraction after the ECO and ``make
check-eco-bad`` did not run, so the stage's run time on the project is not known. Pin access alone
needs more than 11 minutes on four threads, and R6n's own six rounds took 17 to 32 minutes each on
12 threads (2 h 6 min in all). Antenna repair after a detailed route has run only on gcd, where it
moved no cell, so routing afresh the nets of moved cells is untested. The retry on DRT-1231 ran only in the faulty trial above,
where it named the pin, destroyed its net's wires and routed again. ``make finish`` and the sign-off
run were not run on an ECO result.
