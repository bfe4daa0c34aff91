Runs
====

Each row is a run that decided something. Timing is setup at ss_100C_1v60 with ideal clocks, 0.4 ns
of uncertainty and 5% derates (10% on the SRAMs), from ``make timing-place`` or the flow's own report
of the stage. Area is the standard-cell area of the stage (for placement, the design area less the 2,467,002 um2 of macros). A dash means that the stage did not give
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - B1
     - 9c39125
     - bench, 8 runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - M1
     - 9c39125
     - coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - M2
     - b361b57
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - M3
     - 7d3e78f
     - mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - S1
     - 9c39125
     - synthesis, platform adder map
     - -
     - -
     - -
     - -
     - -
     - 816,868
   * - P1
     - 9c39125
     - global placement, timing-driven (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
   * - P2
     - 9c39125 RTL, e734a20 placement settings
     - detailed placement
     - -6.13
     - -739.05
     - -
     - -
     - -
     - 913,070
   * - S2
     - e734a20
     - synthesis, ABC speed script alone
     - -
     - -
     - -
     - -
     - -
     - 897,954
   * - P3
     - e734a20
     - detailed placement
     - -1.67
     - -23.43
     - -
     - -
     - -
     - 1,212,369
   * - P4
     - 02b7554
     - setup repair at placement
     - -0.01
     - -0.02
     - -
     - -
     - -
     - 1,212,516
   * - G1
     - 02b7554 script, P2 database
     - global route, base pins
     - -
     - -
     - -
     - 66,542
     - -
     - -
   * - G2
     - 02b7554 script, P2 database
     - global route, ECO pins
     - -
     - -
     - -
     - 65,997
     - -
     - -
   * - C3
     - 02b7554
     - CI: sources, global placement, checks, signoff --early
     - -
     - -
     - -
     - -
     - -
     - -
   * - B2
     - e33b3f4
     - bench, 8 runs, rules R12 to R20
     - -
     - -
     - -
     - -
     - -
     - -
   * - M4
     - 488a3a9
     - mutants: 25 of 30, 14 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - M5
     - 33382ee
     - mutants with the gating bench: 26 of 30, 14 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - S3
     - 2568ab0
     - synthesis, release RTL
     - -
     - -
     - -
     - -
     - -
     - 916,101
   * - G3
     - d54d3d8
     - global route of global placement, banded channels
     - -
     - -
     - -
     - 210,984
     - -
     - -
   * - G4
     - c038660 (whole units held)
     - global route of global placement, closed channels
     - -
     - -
     - -
     - 76,186
     - -
     - -
   * - G5
     - c038660
     - global route of global placement, port buffers held
     - -
     - -
     - -
     - 12,564
     - -
     - -
   * - P5
     - c038660
     - placement with setup repair, closed channels
     - -0.04
     - -0.04
     - -
     - -
     - -
     - 1,203,625
   * - P6
     - 03488f6
     - placement with setup repair, release RTL
     - 0.06
     - 0.00
     - -
     - -
     - -
     - 1,232,830
   * - M6
     - cbb5e70
     - mutants with the gating bench: 26 of 30, 14 of 20
     - -
     - -
     - -
     - -
     - -
     - -
   * - G6
     - c038660 script, P5 database
     - global route of the placement, base pins
     - -
     - -
     - -
     - 39,263
     - -
     - -
   * - G7
     - c038660 script, P5 database
     - global route of the placement, ECO pins
     - -
     - -
     - -
     - 38,093
     - -
     - -
   * - S4
     - 79af43a
     - synthesis, release RTL with the solver gate fix
     - -
     - -
     - -
     - -
     - -
     - 915,792
   * - C4
     - 79af43a
     - CI: sources, global placement, checks, signoff --early
     - -
     - -
     - -
     - -
     - -
     - -
   * - P7
     - 79af43a
     - placement with setup repair, release with the solver gate fix
     - -0.09
     - -0.09
     - -
     - -
     - -
     - 1,232,190
   * - K1
     - fa05328 and 2568ab0
     - own checks on the placed block
     - -
     - -
     - -
     - -
     - -
     - -
   * - K2
     - 79af43a
     - clock tree and repair, core skew 2.033 ns at ss
     - 0.000
     - 0.0
     - 0.100
     - -
     - -
     - -
   * - G8
     - c038660
     - flow global route after the clock tree
     - -
     - -
     - -
     - 24,628
     - -
     - -
   * - K3
     - 8c27d57
     - clock tree with the root gates at the centre and the core clock balanced, core skew 0.423 ns at ss
     - 0.000
     - 0.0
     - 0.100
     - -
     - -
     - -
   * - G9
     - d2f409e
     - placement with the soft-symbol FIFO above ``u_ws1``, global route with the base pins
     - 0.02
     - 0.00
     - -
     - 43,465
     - -
     - 1,235,410
   * - G10
     - 74c70b4
     - as G9 with the FIFO's port cells against the pins, global route with the base pins
     - 0.03
     - 0.00
     - -
     - 45,642
     - -
     - 1,235,986
   * - G11
     - d2e5b3d
     - flow global route after the stock tree, stopped at the incremental route (GRT-0116)
     - -
     - -
     - -
     - 31,959
     - -
     - -
   * - G12
     - e557c96
     - flow global route after the balanced tree of K3, stopped in antenna repair
     - -1.25
     - -76.91
     - -
     - 31,845
     - -
     - -
   * - K4
     - e557c96
     - own checks on the balanced tree of G12: core skew 0.423 ns at ss
     - -
     - -
     - -
     - -
     - -
     - -
   * - C5
     - e557c96
     - CI rehearsal from a clean clone, 28 min 54 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - L1
     - aaf5e59 flow, 44ee551
     - logic checks of sign-off on the placed netlist
     - -
     - -
     - -
     - -
     - -
     - -
   * - C6
     - d1c0a4c
     - CI rehearsal from a clean clone, 29 min 22 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - G13
     - 6c58b95
     - global-route probe of the G10 placement without the channels' met1 adjustment
     - -
     - -
     - -
     - 34,434
     - -
     - -
   * - P8
     - 463f586
     - detailed placement with the soft-symbol FIFO above ``u_ws1``, scan shift and outline checks
     - 0.03
     - 0.00
     - 0.37
     - -
     - -
     - -
   * - K5
     - 463f586
     - clock tree on the placement of P8, core skew 1.006 ns at ss
     - 0.003
     - 0.0
     - 0.100
     - -
     - -
     - -
   * - G14
     - 463f586
     - flow global route after the tree of K5, on the placement of P8
     - -
     - -
     - -
     - 21,933
     - -
     - -
   * - C7
     - ef789e1
     - CI rehearsal from a clean clone, 31 min 37 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - K6
     - cef1fd0
     - clock tree with the bounded balance on the placement of P8, core skew 0.412 ns at ss
     - 0.007
     - 0.0
     - 0.100
     - -
     - -
     - -
   * - P9
     - 75451db
     - placement with the rows below ``u_cb3`` and ``u_rb0`` closed and the estimate flops at their
       pins, global-route probe with the base pins
     - 0.02
     - 0.00
     - 0.34
     - 4,820
     - -
     - 1,217,942
   * - K7
     - c6c7a80
     - clock tree with the bounded balance on the placement of P9, core skew 0.380 ns at ss
     - 0.011
     - 0.0
     - 0.100
     - -
     - -
     - -
   * - G15
     - c6c7a80
     - flow global route after the tree of K7, on the placement of P9
     - -0.54
     - -17.65
     - -
     - 6,999
     - -
     - -
   * - C8
     - 55c0462
     - CI rehearsal from a clean clone, 31 min 17 s, beside two detailed routes
     - -
     - -
     - -
     - -
     - -
     - -
   * - R1
     - 9f061cb
     - first pass to GDS: detailed route, fill and GDS of G14 (flow of 463f586), part of a whole sign-off run
     - -
     - -
     - -
     - 21,933
     - 70,891
     - 1,299,837
   * - R1b
     - 2d93f33
     - whole sign-off run on the final files of R1 to its end: SIGNOFF FAIL, 17 checks pass
     - -2.51
     - -137.1
     - -0.661
     - -
     - 16,922
     - 1,266,000
   * - P10
     - 62b1205
     - global placement with each scan output gated by test_mode; reset and scan checks on its netlist pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - C9
     - 7d6d9b6
     - CI rehearsal: failed in the floorplan and scan check, which did not follow chains through the scan output gates
     - -
     - -
     - -
     - -
     - -
     - -
   * - C10
     - c327a30
     - CI rehearsal from a clean clone, passed in 35 min 3 s beside a detailed route and a trial flow
     - -
     - -
     - -
     - -
     - -
     - -
   * - G16
     - 38c48d4
     - floorplan to global route with the middle west channel at 94.06 um and repair cells kept off the macro columns (P11)
     - -0.80
     - -21.35
     - -
     - 3,399
     - -
     - -
   * - R2
     - fa38c7a
     - second pass to GDS from G15 (four detailed-route rounds) and its whole sign-off run: SIGNOFF FAIL, 17 checks pass, 6 open
     - -0.609
     - -21.19
     - -0.096
     - 6,999
     - 10,036
     - 1,245,830
   * - C11
     - 7bacd01
     - CI rehearsal from a clean clone with the demand-sized west channels, passed in 31 min 0 s beside a sign-off run
     - -
     - -
     - -
     - -
     - -
     - -
   * - C12
     - e8fcaec
     - CI rehearsal from a clean clone, passed in 30 min 34 s alone on the machine
     - -
     - -
     - -
     - -
     - -
     - -
   * - R3
     - f230786
     - detailed route of G16's global route, stopped after two rounds (118,359 and 79,821 violations) to route G17 in its place
     - -
     - -
     - -
     - 3,399
     - -
     - -
   * - G17
     - b07e239
     - synthesis to global route with standard cells held to their Liberty's 1.5 ns slew in place of 0.5 ns
     - -0.88
     - -76.24
     - -
     - 460
     - -
     - 1,085,205
   * - C13
     - b72d39a
     - CI rehearsal from a clean clone with the Liberty slew limit, passed in 46 min 56 s at low priority beside the detailed route of G17
     - -
     - -
     - -
     - -
     - -
     - -
   * - G18
     - b1244fb
     - global route of G17's tree with 0.45 and 0.35 kept on met1 and met2 (not kept)
     - -
     - -
     - -
     - 3,680
     - -
     - -
   * - G19
     - 4debaa8
     - global route of G17's tree with repair on the global routes
     - -0.35
     - -0.88
     - 0.29
     - 460 before repair
     - -
     - -
   * - R4
     - 514658b
     - third pass to GDS from G17 (six detailed-route rounds, 3,299 violations) and its whole sign-off run: SIGNOFF FAIL, 22 checks pass, clock slew fails, 6 open
     - -2.355
     - -403.1
     - -0.063
     - 460
     - 995
     - 1,111,140
   * - C14
     - fd8ee76
     - CI rehearsal from a clean clone with repair on the global routes, passed in 39 min 42 s at low priority beside R4's sign-off run
     - -
     - -
     - -
     - -
     - -
     - -
   * - C15
     - a0c4633
     - CI rehearsal from a clean clone with RTL freeze declared and R4 recorded, passed in 29 min 47 s alone on the machine
     - -
     - -
     - -
     - -
     - -
     - -
   * - H1
     - d49ffe6
     - hand-off views of revision A on R4's final database (GDS, LEF, two netlists, Liberty and SPEF at three corners, three mode SDCs) in 14 min 27 s on one thread; the view check passes after a fix to its LEF pin pattern
     - -
     - -
     - -
     - -
     - -
     - -
   * - M7
     - d28c5a7
     - mutants of the main bench alone, as at a release: 24 of 30, 14 of 20; gating checks cannot move into it
     - -
     - -
     - -
     - -
     - -
     - -
   * - C16
     - b1b8872
     - CI rehearsal from a clean clone with ``make test`` beside the flow and ORFS's reports skipped, passed in 10 min 38 s at low priority beside another flow's global route (about 17 min 40 s at C15's step times)
     - -
     - -
     - -
     - -
     - -
     - -
   * - G20
     - 05754c5
     - first global route, with the routability loop of the global placer; overflow and wire length up, loop stays off
     - -
     - -
     - -
     - 806
     - -
     - 1,096,076
   * - G21
     - 40219a6
     - first global route, with cells padded by a site in global placement; the placer's utilization rises from 72.8% to 91.1%, padding stays off
     - -
     - -
     - -
     - 2,085
     - -
     - -
   * - G22
     - 5d48156
     - global placement, with ABC's area script: 8.8% more cell area than the speed script, stopped
     - -
     - -
     - -
     - -
     - -
     - 996,077 (synthesis)
   * - C17
     - 6b3c442
     - CI rehearsal from a clean clone after the merges of the bench, unit table, CI and clock-tree branches, passed in 16 min 42 s at low priority beside two flow runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - R6n
     - 31c2639
     - global route of R6's tree without antenna repair (R6's repair round had not ended after 55 minutes): repair to -0.008 ns on one endpoint, 1,207 antenna nets
     - -0.04
     - -0.10
     - 0.100
     - 767
     - -
     - -
   * - E1
     - c27ce9c
     - post-route ECO stage proved on gcd (hold and slew closed, router clean); on R6 its repair ran (112 cells added, 271 resized, setup 0 on estimates) and its detailed route was stopped in pin access at the time limit
     - -
     - -
     - -
     - -
     - -
     - -
   * - E2
     - 9310c43
     - revision B's first session on R6's final database: 40 pins on the north edge, one buffer resized, frozen check, pin edges, ECO count and port budgets pass; not routed
     - -
     - -
     - -
     - -
     - -
     - -
   * - C18
     - 2553fe7
     - CI rehearsal from a clean clone after the merges of the ECO stage and revision B, passed in 30 min 52 s at lower priority beside R6's whole sign-off run
     - -
     - -
     - -
     - -
     - -
     - -
   * - R6
     - 31c2639
     - fourth pass to GDS: tree without the SRAM clock pins, six detailed-route rounds ending at 6,294 violations; its whole sign-off run (at 2d47825) did not end, 21 checks passed; timing from that run, on extracted parasitics
     - -0.868
     - -42.43
     - met
     - 767
     - 6,294 router
     - 1,164,495
   * - R7a
     - d241482
     - post-route ECO on R6's routes with an antenna round: router at 4,228 violations, then 4,550 diodes on 1,173 nets and 105,057 violations in the next round; stopped
     - -
     - -
     - -
     - 767
     - 4,228 router
     - -
   * - R7
     - 853eb26
     - post-route ECO on R6's routes (clock and slew buffers, repair on extracted parasitics, six router rounds), finish, and the whole sign-off run at 853eb26, whose extracted timing the row gives: SIGNOFF OPEN, 22 checks pass, 7 open (routing, antenna, DRC with 971 errors in 10 rules, LVS with 170 shorts, slack, clocks, electrical)
     - -3.214
     - -159.69
     - -0.041
     - 767
     - 4,228 router
     - 1,167,561
   * - C19
     - d241482
     - CI rehearsal from a clean clone after the ECO's clock and slew buffers, passed in 20 min 42 s at nice 19 beside R7's ECO
     - -
     - -
     - -
     - -
     - -
     - -
   * - H2
     - 853eb26
     - hand-off views of both revisions on R7's final databases (make handoff REVISION=a, 9 min 34 s; REVISION=b, 13 min 24 s), every view checked, 0 checks failed
     - -
     - -
     - -
     - -
     - -
     - -
   * - R7r
     - 853eb26
     - signoff run --release of revision A on R7: SIGNOFF FAIL, 22 pass; mutants (24 of 30 by the main bench) and the seven open items fail; record passes
     - -3.214
     - -159.69
     - -0.041
     - -
     - 971 DRC
     - -
   * - C20
     - 92de353
     - CI rehearsal from a clean clone after R7's records and the ECO's antenna setting, passed in 16 min 59 s at nice 19 beside revision B's sign-off run and the release run
     - -
     - -
     - -
     - -
     - -
     - -
   * - R7b
     - 853eb26
     - revision B on R7: make revb (39 min), its whole sign-off run (SIGNOFF FAIL, 23 pass, frozen passes; sym_ready -1.551 ns routed) and a second run with --record
     - -3.214
     - -170.4
     - -0.041
     - -
     - 981 DRC
     - -
   * - C21
     - 879093d
     - CI rehearsal from a clean clone with the ECO's put-back step and make arcs, passed in 24 min 3 s at nice 19 beside the ECO's detailed route at 12 threads
     - -
     - -
     - -
     - -
     - -
     - -
   * - R8
     - d376b70
     - post-route ECO with far-moved cells put back, on R6's routes (64 min at 12 threads), finish, whole sign-off run (SIGNOFF OPEN, 22 pass) and own checks (all pass; core skew 0.599 ns at ss)
     - -4.402
     - -112.7
     - 0.077
     - 767
     - 5,336 router, 1,301 DRC
     - 1,167,180
   * - R8b
     - d376b70
     - revision B on R8: make revb (39 min), its whole sign-off run with --record (SIGNOFF OPEN, 23 pass, frozen passes; sym_ready -1.181 ns routed) and its own checks (all pass)
     - -4.402
     - -120.9
     - met
     - -
     - 5,574 router, 1,317 DRC
     - -
   * - H3
     - b7136fb
     - hand-off views of both revisions on R8: make handoff REVISION=a 12 min 35 s, REVISION=b 15 min 12 s, both view checks pass; make arcs tabulates their boundary arcs
     - -
     - -
     - -
     - -
     - -
     - -
   * - R8r
     - 8b1abcd
     - release run of revision A on R8 (signoff run --release, 65 min 34 s at 7 cores): SIGNOFF FAIL, 22 pass, record passes; mutants 24 of 30 by the main bench and the seven open items fail
     - -4.402
     - -112.7
     - 0.077
     - -
     - 1,301 DRC
     - -
   * - C22
     - ebeb95c
     - CI rehearsal from a clean clone with R8's records and the repaired signoff/pending, passed in 19 min 26 s at nice 19 beside the two release runs
     - -
     - -
     - -
     - -
     - -
     - -
   * - R8rb
     - e10e0fe
     - release run of revision B on R8 (signoff run --release, 66 min 4 s at 7 cores): SIGNOFF FAIL, 23 pass, record passes; mutants 24 of 30 by the main bench and the seven open items fail
     - -4.402
     - -120.9
     - met
     - -
     - 1,317 DRC
     - -
   * - R9
     - f999846
     - post-route ECO with the detailed router stopped after round 2, on R6's routes (33 min at 12 threads), ECO stage only: untouched nets kept their wires (146 changed, R8: about 3,940), setup worse on the ECO's own extracted figures; not finished
     - -6.257
     - -122.8
     - -0.178
     - 767
     - 11,088 router
     - -
   * - R10
     - f7bd8a6
     - post-route ECO of R8's flow with a clkbuf_16 for each of the two register clock pins more than 300 um from their clock driver (ECO 63 min at 12 threads) and finish: clock slew met on those pins, but core skew at ss 1.142 ns (4.685 to 5.827) and tt 0.758 ns by the own check, so not kept; record in R9_eco_router_rounds.rst
     - -6.274
     - -122.6
     - -0.180
     - 767
     - 5,074 router
     - -
   * - N1
     - 27705c7
     - rebuild from the sources on a new machine (make grt NUM_CORES=8, 36 min from synthesis to global route, then make route NUM_CORES=12); stopped in the detailed route by the end of the session; global route overflow as in R6
     - -
     - -
     - -
     - 767
     - -
     - -
   * - C23
     - 27705c7
     - CI rehearsal from a clean clone with an empty HOME on a new machine: passed in 7 min 10 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - C24
     - c404eb6
     - CI rehearsal from a clean clone with an empty HOME, at nice 19 beside the detailed route of run R11 at 12 threads: passed in 7 min 21 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - R11
     - d833171
     - rebuild from the sources on a new machine (synthesis to global route 29 min at 8 threads, detailed route 45 min at 12; R6's figures again: overflow 767, 6,294 router violations, -0.868 ns before the ECO), then the post-route ECO with register clock pins moved to leaf buffers and room made for far new cells (30 min at 12 threads), finish and the whole sign-off run (23 min at 7 threads): every clock item passes (slew 120.44 ps at tt), core skew at ss 0.561 ns; 349 slew and 36 capacitance pins at ss, hold -0.032 ns on 11 endpoints; record in R11_eco_room_clock_pins.rst
     - -1.501
     - -59.9
     - -0.032
     - 767
     - 1,444 DRC
     - -
   * - R12a
     - d833171
     - R11's routed database and ECO without the room step (ECO_ROOM_WINDOW = 0; 50 min at 4 threads), ECO stage only: 157 slew and 16 capacitance pins at ss, hold met, 5,157 router violations
     - -3.842
     - -77.7
     - met
     - 767
     - 5,157 router
     - -
   * - R12b
     - 603bc3b
     - R11's routed database and ECO with the cells shifted for room held to 5 um (50 min at 4 threads), finish, the whole sign-off run and the own checks: every clock item passes; 114 slew and 15 capacitance pins at ss, hold met, core skew at ss 0.583 ns; the committed flow
     - -4.319
     - -110.6
     - met
     - 767
     - 1,260 DRC
     - -
   * - R12r
     - c67454c
     - release run of revision A on R12b (signoff run --release, 23 min 18 s at 7 threads): SIGNOFF FAIL, 23 pass, record passes; mutants 24 of 30 by the main bench and the six open items fail
     - -4.319
     - -110.6
     - met
     - 767
     - 1,260 DRC
     - -
   * - R12bb
     - dbf8fb3
     - revision B on R12b: make revb (pins and repair 4 threads; the detailed route stopped once on DRT-1231 and, with the net of that pin routed afresh, one round left 10,067 violations, so the route was run again for six rounds at 8 threads, 8,457), its whole sign-off run (-j 7, 25 min: 24 pass, frozen passes, clocks failed only on its pending row) and its own checks (all pass)
     - -4.319
     - -118.5
     - met
     - -
     - 918 DRC
     - -
   * - H4
     - 255739d
     - hand-off views of both revisions on R12b: make handoff REVISION=a NUM_CORES=2 about 6 min, REVISION=b 6 min 15 s, both view checks pass; make arcs tabulates their boundary arcs
     - -
     - -
     - -
     - -
     - -
     - -
   * - R12rb
     - edd8d8e
     - release run of revision B on R12b (signoff run --release, about 27 min at 9 threads): SIGNOFF FAIL, 24 pass (frozen, clocks and record among them); mutants 24 of 30 by the main bench and the six open items fail
     - -4.319
     - -118.5
     - met
     - -
     - 918 DRC
     - -
   * - C25
     - 611ebd2
     - CI rehearsal from a clean clone with an empty HOME, with R12b's records: passed in 6 min 49 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - N2
     - 6d22ea9, 118007e
     - fresh clone, make eco with the thread counts pinned in the Makefile (2 h 15 min, empty HOME): synthesis, placement, tree, detailed route and ECO databases identical to R12b's byte for byte (the global route's in its figures and metrics)
     - -4.319
     - -110.6
     - met
     - 767
     - -
     - -
   * - R13p
     - caad04d
     - six router rounds in a new session on R12b's ECO database (the previous session's probe), finished, and sign-off's layout checks: router findings 3,535, 883 DRC errors, 152 LVS shorts; setup and electrical as R12b
     - -4.360
     - -110.9
     - met
     - 767
     - 883 DRC
     - -
   * - R13
     - 118007e
     - second ECO round (make eco2's commands, 4 threads, 55 min) on R12b's ECO database and its extracted wires: 42 cells added, 43 resized, 46 moved; 16,351 router violations; figures on the flow's extraction
     - -0.616
     - -23.97
     - met
     - 767
     - 16,351 router
     - -
   * - R13q
     - 5a7661d flow, 700060d sign-off
     - make polish's commands on R13 (six router rounds, 12 threads, 25 min: 8,411 to 7,360), finish, the whole sign-off run with --record and the own checks; the committed flow
     - -0.608
     - -23.98
     - met
     - 767
     - 834 DRC
     - -
   * - N3
     - 700060d
     - N2's clone, make polish: the eco2 and polish stages (1 h 36 min) gave R13's and R13q's databases byte for byte
     - -0.608
     - -23.98
     - met
     - 767
     - 7,360 router
     - -
   * - H5
     - 4798af0
     - hand-off views of revision A on R13q and of revision B on R13b: make handoff REVISION=a and REVISION=b NUM_CORES=2 and make arcs, both view checks pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - R13r
     - 4798af0
     - release run of revision A on R13q (signoff run --release, 40 min 22 s at 4 threads): SIGNOFF FAIL, 23 pass, record passes; mutants 24 of 30 by the main bench and the six open items fail
     - -0.608
     - -23.98
     - met
     - 767
     - 834 DRC
     - -
   * - R13b
     - 4798af0
     - revision B on R13q: make revb with the repair on its own extracted wires (1 h 4 min; 15 cells added, 28 resized, 8 moved; router 3,634), its whole sign-off run with --record (-j 8, run again after the kernel killed the first for want of memory: SIGNOFF OPEN, 24 pass, frozen passes) and its own checks (all pass, ECO count 51 cells); sym_ready -0.415 ns on 7 endpoints
     - -0.667
     - -20.48
     - met
     - -
     - 841 DRC
     - -
   * - C26
     - 3ad9eab
     - CI rehearsal from a clean clone with an empty HOME, with the pinned thread counts (signoff -j 7 beside the flow's 8): passed in 7 min 13 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - R14
     - 0b29f6b
     - make polish3's first stage (eco3) on R13q in the kept build (45 min, 4 threads): the third ECO round on R13q's polished database and its extracted wires, 14 cells added, 26 resized, 3 moved, 90 resized cells put back; its router 11,222 to 3,669; on its own extraction
     - -0.505
     - -16.41
     - met
     - 767
     - 3,669 router
     - -
   * - R14q
     - 0b29f6b
     - make polish3's router rounds on R14 (22 min, 12 threads: 3,670 to 3,071), make finish, the whole sign-off run with --record (SIGNOFF OPEN, 23 pass) and make -k checks (all pass); the shipped layout of revision A
     - -0.510
     - -15.77
     - met
     - 767
     - 677 DRC
     - -
   * - R14p
     - 4943c28
     - probe make put-back-probe on R13q: cells that repair_design resizes and that are given their old masters back keep the resizer's estimates (73 slew pins on the wires, 2 in the timer)
     - -0.608
     - -23.98
     - -
     - -
     - -
     - -
   * - R14e
     - 4943c28
     - probe make eco-reread-probe on R14q (40 min, 4 threads): flow/eco.tcl with the extracted wires read again after each legalization; its own view before the route -0.418 ns and 40 slew pins, routed -0.482 ns and 39 (router 2,958); not shipped
     - -0.482
     - -12.13
     - met
     - -
     - 2,958 router
     - -
   * - R14b
     - 0b29f6b
     - revision B on R14q: make revb (58 min; its repair on its own wires 5 added, 17 resized, 6 moved; router 2,707), its whole sign-off run with --record (SIGNOFF OPEN, 24 pass, frozen passes) and make -k checks-revb (all pass, ECO count 28 cells); sym_ready -0.507 ns on 6 endpoints
     - -0.507
     - -13.19
     - met
     - -
     - 640 DRC
     - -
   * - H6
     - 4943c28
     - hand-off views of revision A on R14q and of revision B on R14b: make handoff REVISION=a and REVISION=b NUM_CORES=2 and make arcs, both view checks pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - N4
     - b797e7a
     - N2's clone, make signoff with an empty HOME (2 h 55 min from its kept polish stage): finish, revision A's whole run (SIGNOFF OPEN, 23 pass, record passes: R13q's figures), revision B's stages and own checks of both (all pass); revision B's sign-off run was killed by the kernel for want of memory; make signoff-revb in the clone then ran it (26 min): SIGNOFF OPEN, 24 pass, record passes (R13b's figures)
     - -0.608
     - -23.98
     - met
     - 767
     - 834 DRC
     - -
   * - R14r
     - 4943c28
     - release run of revision A on R14q (signoff run --release, 34 min 33 s at 4 threads): SIGNOFF FAIL, 23 pass, record passes; mutants 24 of 30 by the main bench and the six open items fail
     - -0.510
     - -15.77
     - met
     - 767
     - 677 DRC
     - -
   * - R14rb
     - 4943c28
     - release run of revision B on R14b (signoff run --release, 31 min at 4 threads): SIGNOFF FAIL, 24 pass (frozen, clocks and record among them); mutants 24 of 30 by the main bench and the six open items fail
     - -0.507
     - -13.19
     - met
     - -
     - 640 DRC
     - -
   * - N5
     - 4943c28
     - N4's clone, make finish (53 min 44 s): eco3, polish3 and the finish gave R14's and R14q's databases, netlist and DEF byte for byte (the SPEF but for its date, the GDS but for its header dates)
     - -0.510
     - -15.77
     - met
     - 767
     - 3,071 router
     - -
   * - C27
     - 3de075d
     - CI rehearsal from a clean clone with an empty HOME (.ci/run): passed in 5 min 36 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - T3
     - 0f7a8a0
     - make test on the mended RTL with the M8 tests (lock, design, bench, coverage, mutants at 3 threads): PASS; 11 bench runs in 27.0 s of simulation, 15.97 cycles a chip, 45.19 chips of latency; 98.8% of lines and 97.2% of branches; mutants 24 of 30 and 17 of 20 by the main bench alone, 26 of 30 with the clock gating bench (T2, at e05b568, gave the same coverage and 14 of 20 in control, but the bench's cases changed during its run)
     - -
     - -
     - -
     - -
     - -
     - -
   * - F2
     - 2994754
     - signoff --only faults on the five bench faults of tests/faults (the crossings fault left out, since it needs a layout): PASS, 5 of 5, each named bench run fails with its fault planted (F1, at e05b568, failed on a stale patch of the scrambling fault, made again in 2994754)
     - -
     - -
     - -
     - -
     - -
     - -
   * - U1
     - 3824947
     - the six unit benches of tests/unit by hand, after their move to 3-bit slot tags: all pass; each changed bench failed once on a wrong reference or input
     - -
     - -
     - -
     - -
     - -
     - -
   * - T1
     - 2994754
     - make lanes-throughput, the top-level bench at LANES 5 to 8 with a backlog of about 300 chips draining: 15.99, 13.58, 12.12 and 12.00 cycles a chip; seven and eight lanes miss 11.43 and 10
     - -
     - -
     - -
     - -
     - -
     - -
   * - C28
     - 2994754
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), beside run R15: passed in 8 min 11 s; the floorplan check reads 46.3% utilization
     - -
     - -
     - -
     - -
     - -
     - -
   * - M8
     - c8cc3e6
     - mutants of the main bench alone after REG_WAITED and the slow drain of ``slot_changes``: 24 of 30, 17 of 20 (97, 98 and 102 caught); 26.5 to 36.1 s of simulation at a load average of 12 to 13; coverage 98.8% of lines and 97.2% of branches
     - -
     - -
     - -
     - -
     - -
     - -
   * - R15
     - e05b568, e8870c1, a88cdcc, 7a67695
     - make signoff from an empty build: synthesis to the detailed route at e05b568 (1 h 35 min, 8,234 router violations); the first ECO round stopped on DRT-1231 after three router sessions, and at e8870c1 (six reroutes allowed) it ended at -0.759 ns on 149 endpoints and 44,466 router violations; the second round ended at -0.893 ns (5,373), its router rounds at -0.909 ns (4,676), the third round at -0.772 ns (4,230) and its router rounds at -0.794 ns on 115 endpoints (3,662), on the flow's extraction; the finish stopped on a probec_p_8 of the third round (PSM-0069), so at 7a67695 the swap stage made it a buf_8 (3,212 router violations) and the finish wrote the GDS; the whole sign-off run (-j 6, --record, 25 min): SIGNOFF FAIL, 24 pass, electrical failed on items without a row (shift, capture, tt), routing, antenna, drc, lvs and slack open; setup -0.794 ns on 116 of 26,109 endpoints, 91 slew and 12 capacitance pins at ss, 3,040 router findings, 792 DRC errors, 104 LVS shorts, 1,215 antenna nets, faults 6 of 6; make -k checks: all pass but core skew, 0.838 ns at ss
     - -0.794
     - -25.24
     - met
     - 749
     - 792
     - 943,147
   * - R15b
     - 7a67695
     - revision B on R15: make revb (49 min; port path repair 5 resized, sym_ready +0.122 ns on estimates; its repair on its own wires 6 added, 8 resized, 3 moved, 105 put back; router 2,999; no cell swapped) and make signoff-revb with --record: SIGNOFF FAIL, 24 pass (frozen too), electrical failed, routing, antenna, drc, lvs and slack open; setup -1.179 ns on 122 endpoints, 47 slew and 12 capacitance pins at ss, 2,841 router findings, 775 DRC errors, 108 LVS shorts, 1,213 antenna nets
     - -1.179
     - -33.41
     - met
     - -
     - 775
     - -
   * - H7
     - 7a67695
     - hand-off views of revision A on R15 and of revision B on R15b: make handoff REVISION=a and REVISION=b NUM_CORES=2 -j 3 and make arcs, both view checks pass; clk_core insertion at ss 4.724 ns mean (4.439 to 5.305) without a driver
     - -
     - -
     - -
     - -
     - -
     - -
   * - R15e
     - 7a67695 with the new pending rows
     - signoff run --only electrical,slack on R15 (-j 6) with signoff/pending keyed to R15's items: electrical and slack OPEN, every failing item under a row; on R15b (signoff/blencathra_eq_eco.toml): electrical and slack OPEN too
     - -
     - -
     - -
     - -
     - -
     - -
   * - C29
     - 466e5ee
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), beside R15's second ECO round: passed in 7 min 52 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - C30
     - ec7ba4d
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), after R15 and R15b: passed in 8 min 40 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - R16a
     - before 8ba3071 (a first version of flow/clock_skew.tcl, not committed)
     - probe on R15's swapped database: root-branch clock buffers over 0.5 ns of slew shared their far loads with seven new clkbuf_16, placed up to 523 um from their aims; the new 1 mm clock nets came out slow (north leaves of clkbuf_4_15_0 at 5.556 to 5.614 ns against 5.204 to 5.245), and the delay step, which would have added 1,154 cells, was stopped (runs/R16_clock_skew.rst)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R16t
     - before 8ba3071 (a first version of flow/size_in_place.tcl, not committed)
     - probe on R15's swapped database: sizing up only where a cell fits in its row's free sites, timed on estimates; 13 cells resized, no violation on estimates, -0.866 ns on 110 endpoints once routed and extracted
     - -0.866
     - -21.08
     - met
     - -
     - -
     - -
   * - R16
     - 8ba3071, 6a9c697
     - make skew (26 min: gate delays, 51 leaf delays, 5 repeaters, 11 hold buffers; 3,962 router violations), make size (28 min: 103 sized, 110 shifted; -0.430 ns on its extraction; 4,303), make clockpins (24 min: one clock pin moved, 2 hold buffers; 3,621), make finish; whole sign-off run with --record (-j 6): SIGNOFF FAIL, 24 pass, electrical failed only on the row for slew at tt (removed), routing, antenna, drc, lvs and slack open; setup -0.432 ns on 21 endpoints, hold worst 0.031 ns, 96 slew and 10 capacitance pins at ss, none at tt; 3,443 router findings, 942 DRC errors, 120 LVS shorts, 1,219 antenna nets; 182.4 mW, IR drop 0.50%; make check-core_skew 0.524 ns at ss, 0.348 at tt, 0.266 at ff; make -k checks: scan shift (16 chains), four-state reset (21 outputs), core skew, idle power (11.4%), outline and SRAM pin slew pass
     - -0.432
     - -1.94
     - met
     - 749
     - 942
     - 943,147
   * - R16e
     - 6a9c697 with the updated pending rows
     - signoff run --only electrical,slack on R16 (-j 4): electrical and slack OPEN
     - -
     - -
     - -
     - -
     - -
     - -
   * - R16b
     - 6a9c697
     - make signoff-revb on R16: pins and port path repair (1 resized, sym_ready +0.095 ns on estimates), route, repair on its own wires (142 added, 15 resized, 72 moved; -0.823 ns on 50 endpoints on estimates); stopped in that repair's router rounds for want of time; the swap, sizing, finish and sign-off of revision B did not run
     - -
     - -
     - -
     - -
     - -
     - -
   * - H8
     - 6a9c697
     - hand-off views of revision A on R16: make handoff REVISION=a NUM_CORES=2 -j 3 and make arcs, the view check passes; clk_core insertion at ss 4.983 ns mean (4.740 to 5.334) without a driver; revision B's views stay those of H7 on R15b
     - -
     - -
     - -
     - -
     - -
     - -
   * - C31
     - d88fc91
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), after R16: passed in 8 min 50 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - C32
     - 34967d6
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), after R16's documents: passed in 8 min 29 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - R17d
     - bac0677
     - probe on R16's clock pin database and its extracted wires at ss: eco_slewbuf_010983 to buf_16, u_slot_timer/_2887_ to nand2_4 and clkskew_repeater_510994 to buf_8 by swapMaster; 45 pins over their slew or capacitance limits in the flow's timer against 106; no database written (runs/R17_design_rule_sizing.rst)
     - -
     - -
     - -
     - -
     - -
     - -
   * - R17p
     - bac0677
     - probe: flow/polish.tcl on R16's clock pin database at 7 threads, rounds 0 to 20 asked: 3,618, 3,618, 3,613, 3,424, 3,368, 3,297, 3,100 and 2,735 violations in rounds 0 to 7; stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - R17
     - aee73b3
     - make drv on R16 (28 min: 7 drivers sized up, 15 shifted, 3 refused for room; 37 slew and 5 capacitance pins and -0.431 ns on its extraction; 3,299 router violations), make finalroute (rounds 0 to 8 at 12 threads, 45 min with extraction: 2,502; a first run asked for rounds 0 to 15 gave the same counts in rounds 0 to 8 and 2,478 in round 9, and was stopped after it), make finish; whole sign-off run with --record (-j 6): SIGNOFF OPEN, 24 pass, routing, antenna, drc, lvs, electrical and slack open; setup -0.432 ns on 22 endpoints, hold worst 0.031 ns, 39 slew and 5 capacitance pins at ss, none at tt or ff; 2,392 router findings, 574 DRC errors, 84 LVS shorts and one wire, 1,217 antenna nets; 182.4 mW, IR drop 0.50%; make -k checks: scan shift (16 chains), four-state reset (21 outputs), core skew (0.524 ns at ss, 0.348 at tt, 0.265 at ff), idle power (11.4%), outline and SRAM pin slew pass
     - -0.432
     - -2.03
     - met
     - 749
     - 574
     - 943,147
   * - H9
     - aee73b3
     - hand-off views of revision A on R17: make handoff REVISION=a NUM_CORES=2 -j 3 and make arcs, the view check passes; clk_core insertion at ss 4.983 ns mean (4.740 to 5.333) without a driver; arcs within 6 ps of H8's
     - -
     - -
     - -
     - -
     - -
     - -
   * - R17b
     - aee73b3
     - make signoff-revb on R17: pins and port path repair (sym_ready +0.094 ns on estimates; the incremental global route took sym_ready around the north-east of the die), route (2,288 router violations, -2.352 ns on its extraction), repair on its own wires (133 added, 21 resized, 72 moved; 2,844), swap (none), sizing in place (29 resized, 73 refused; 2,536), design rule sizing (2 resized; 2,515), finish; whole sign-off run with --record (-j 6): SIGNOFF OPEN, 24 pass (frozen among them); setup -2.281 ns on 54 endpoints from sym_ready, hold worst 0.098 ns, 18 slew and 5 capacitance pins at ss, 2 slew pins at tt; 2,297 router findings, 589 DRC errors, 108 LVS shorts and one wire, 1,233 antenna nets; make -k checks-revb: all pass (core skew 0.526 ns at ss, idle power 11.4%, 267 ECO cells)
     - -2.281
     - -76.09
     - met
     - -
     - 589
     - -
   * - H10
     - aee73b3
     - hand-off views of revision B on R17b: make handoff REVISION=b NUM_CORES=2 -j 3 and make arcs REVISION=b, the view check passes; arcs outside the soft-symbol rows within 14 ps of H9's
     - -
     - -
     - -
     - -
     - -
     - -
   * - C33
     - aee73b3
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), after R17: passed in 8 min 58 s
     - -
     - -
     - -
     - -
     - -
     - -
   * - C34
     - 9a99efa
     - CI rehearsal from a clean clone with an empty HOME (.ci/run), after R17 and R17b's documents: passed in 8 min 25 s
     - -
     - -
     - -
     - -
     - -
     - -

The records of these runs are in this folder. ``layout.png`` is the block of run R17 after the
three post-route ECO rounds, the router rounds, the swap, skew, size, clock pin, drv and finalroute
stages and fill, with the markers of the last router round (2,502 by the router's count) as crosses, from ORFS's
final report picture by ``make image-final``.
