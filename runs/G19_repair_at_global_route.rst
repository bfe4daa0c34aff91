Run G19: repair on the global routes
====================================

The flow had skipped the stock repair after global routing (``SKIP_INCREMENTAL_REPAIR = 1``) while the
route overflowed by thousands of tracks. G17's global route, with 460 tracks of overflow, left setup
at -0.88 ns (TNS -76.24 ns), 3,215 pins over the 1.5 ns slew limit and 335 over their capacitance
limit at the slow corner, from ``flow/report_timing.tcl`` on ``5_1_grt.odb``. G19 ran the stage again
from G17's tree with ``SKIP_INCREMENTAL_REPAIR = 0`` (``make grt NUM_CORES=4``, commit 4debaa8), so
that ``repair_design`` and ``repair_timing`` run on the global routes with incremental rerouting::

   [INFO RSZ-0034] Found 406 slew violations.
   [INFO RSZ-0039] Resized 357 instances.
   [INFO RSZ-0038] Inserted 97 buffers in 414 nets.
   [INFO RSZ-0094] Found 238 endpoints with setup violations.

.. list-table:: Slow corner on ``5_1_grt.odb``, global-route parasitics
   :header-rows: 1

   * - Figure
     - G17
     - G19
   * - Setup WNS, TNS (ns)
     - -0.88, -76.24
     - -0.35, -0.88
   * - Hold WNS (ns)
     - 0.22
     - 0.29
   * - Pins over the slew limit
     - 3,215
     - 242
   * - Pins over the capacitance limit
     - 335
     - 18
   * - Stage time on four threads
     - 2,141 s
     - 2,308 s

The incremental routes after repair keep the first route's congestion (``flow/global_route.tcl``),
and the stage writes no overflow figure for them. G19 is not routed in detail. Run R4 routes G17's
global route, which predates this change.
