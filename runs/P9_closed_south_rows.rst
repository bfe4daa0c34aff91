Run P9: placement with the rows below the columns closed
========================================================

Below ``u_cb3`` and ``u_rb0`` the core has 65 um of rows that reach the west and east core edges and
open only toward the spine. In run P8 the placer filled them with lane and despreader logic (3,471
and 1,798 cells), and run G13 found 65% of the overflow in these rows and over the south ends of the
two macros, because their nets could leave only across the macros. ``flow/macros.tcl`` now closes the
rows below each column with the same placement blockage as the channels, and
``flow/capture_flops.tcl`` opens them with the channels once the read-data flops are back beside
their pins. The 32 flops on the port-0 read pins of ``u_cb3`` are the only cells placed there on
purpose. ``u_rb0`` uses only its port-1 read data, so no capture flop sits below it. The outline and
``MACRO_CHANNEL`` are unchanged.

Two smaller changes went into the same placement. ``flow/scan_stitch.tcl`` stitches the capture
flops of each closed strip (six channels, the rows below ``u_cb3`` and the rows above ``u_cb0`` and
``u_ws1``) as one run that leaves the spine at the strip's mouth, goes out along one macro edge and
comes back along the other, or through every other flop and back where only one edge has read pins.
``flow/hold_estimates.tcl`` follows every ``est_*`` port through buffers and inverters to the flops
that it reaches first, 34 input flops and the ``est_ready`` flop, and holds them at the west end of
the rows above ``u_cb0`` before the scan stitch, as ``flow/hold_fifo.tcl`` holds the soft-symbol
FIFO above ``u_ws1``. ``flow/hold_units.tcl`` releases them to the legalizer with the FIFO.

Runs
----

``make place`` of commit 75451db on four threads took 36 minutes 25 seconds. The floorplan, the
placement hooks and the repair report read::

   Closed 6 channels and the rows below 2 column ends to placement
   Held 35 flip-flops and 0 buffers behind the estimate ports (930 um2) from 14.3 to 42.4 um above u_cb0
   Scan stitching: 448 capture flops in 9 runs, one for each closed strip
   Opened 8 channel and column-end blockages
          0* | ... |   -0.507 |  -0.7 |  -3.4 |  21 | u_regenerator/acc_q\[43\]$_DFF_P_/D
       final | ... |    0.066 |   0.0 |   0.0 |   1 | u_regenerator/acc_q\[43\]$_DFF_P_/D

``make timing-place`` with ideal clocks gave::

   Timing of 3_place.odb at ss_100C_1v60
   worst slack max 0.02
   tns max 0.00
   worst slack min 0.34
   Timing of 3_place.odb at ff_n40C_1v95
   worst slack max 5.70
   worst slack min 0.10

The worst setup path is the regenerator's accumulator, as in runs P5 to P8. Repair started from
-0.51 ns on 21 endpoints against -1.20 ns on 48 in P8, so the 5,190 cells that the closed rows moved
into the spine did not make its timing worse. ``make check-floorplan check-floorplan-bad check-flow`` passed, with 16 whole chains over
12,650 scan flops and every pin on its edge, and ``make check-scan_shift`` passed on all 16 chains.

``make grt-probe`` took 26 minutes 27 seconds for both pin sets::

   Pin set base
   met1            395206        243816           61.69%             4 /  1 / 1181
   met2            412455        276876           67.13%             0 /  3 / 3303
   met3            376848        184418           48.94%             6 /  1 / 176
   met4            237766        113024           47.54%             0 /  2 / 160
   Total          1422275        818134           57.52%            10 /  7 / 4820
   [INFO GRT-0018] Total wirelength: 7789278 um
   Pin set eco
   Total          1422275        818605           57.56%            12 /  8 / 4888
   [INFO GRT-0018] Total wirelength: 7790472 um

The same probe on the database of P8 reproduced the G13 figures to the track (34,434 tracks and
8,830,033 um of wire), so P8 and G10 are one placement and the G13 column below is the state before
this change. With the ECO pins it gave 35,080 tracks.

A first placement with the closed rows alone (commit 6e4c77b, 39 minutes with the floorplan) gave
+0.04 ns of setup and +0.31 ns of hold at ss. Its probe stopped after 26 of the 50 rounds with
``[ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (196, 234) usage=65535
limit=3000``, on GCells over the south-east corner of ``u_taps``, and gave no overflow.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - P8 and G13 probe
     - G14
     - P9
   * - Setup WNS and TNS at ss (ns)
     - +0.03, 0.00
     - -
     - +0.02, 0.00
   * - Hold at ss and ff (ns)
     - +0.37, +0.12
     - -
     - +0.34, +0.10
   * - Standard-cell area (um2)
     - 1,236,322
     - -
     - 1,217,942
   * - HPWL after legalization (m)
     - 4.85
     - -
     - 4.46
   * - Cells below ``u_cb3`` and ``u_rb0``
     - 3,471 and 1,798
     - -
     - 72 and 8
   * - Overflow met1, met2, met3, met4 (tracks)
     - 11,253, 16,714, 4,880, 1,587
     - 9,187, 7,092, 4,203, 1,451
     - 1,181, 3,303, 176, 160
   * - Overflow, total (tracks)
     - 34,434
     - 21,933
     - 4,820
   * - Overflow with the ECO pins (tracks)
     - 35,080
     - -
     - 4,888
   * - Wirelength of the probe (um)
     - 8,830,033
     - -
     - 7,789,278
   * - Probe time, base pins
     - 28 min
     - -
     - 13.5 min

G14 is the flow's own global route after the clock tree, with ten rounds instead of fifty, so it is
given for scale only. The probes route the placed database without a tree.

.. list-table:: Overflow of the probe by region, base pins (tracks)
   :header-rows: 1

   * - Region
     - P8 and G13
     - P9
   * - Rows south of ``u_cb3`` and ``u_rb0``
     - 6,575
     - 0
   * - Over ``u_rb0``
     - 8,352
     - 0
   * - Over ``u_cb3``
     - 10,242
     - 0
   * - Over ``u_cb2`` and ``u_cb1``
     - 6,309
     - 4,155
   * - Over ``u_cb0``, ``u_rb1``, ``u_ws0``, ``u_ws1`` and ``u_taps``
     - 506
     - 41
   * - Channel ``u_cb2`` to ``u_cb1``
     - 439
     - 246
   * - Other channels
     - 505
     - 75
   * - Rows north of ``u_cb0`` and ``u_ws1``
     - 115
     - 151
   * - Spine and die edges
     - 1,277
     - 180
   * - Total in the report
     - 34,320
     - 4,848

The south rows and both macros above them are now free of overflow. What remains lies in and beside
the channel between ``u_cb2`` and ``u_cb1``, which carries the port-0 pins of both macros and the
sample bus from its west-edge pins to the spine. That channel and the two macros hold 91% of the
remaining overflow. ``flow/strip_demand.tcl`` still counts 370 nets across its busiest cut against a
capacity of 224, and 2,432 of the 4,196 tracks over the macros are on wrapper and macro-pin nets.

.. list-table:: Busiest cut of each strip (nets, from ``flow/strip_demand.tcl``)
   :header-rows: 1

   * - Strip
     - P8
     - P9
     - Capacity
   * - South of ``u_cb3``
     - 453
     - 84
     - 221
   * - South of ``u_rb0``
     - 373
     - 52
     - 221
   * - ``u_cb3`` to ``u_cb2``
     - 165
     - 132
     - 225
   * - ``u_cb2`` to ``u_cb1``
     - 372
     - 370
     - 224
   * - ``u_cb1`` to ``u_cb0``
     - 129
     - 149
     - 225
   * - ``u_rb0`` to ``u_rb1``
     - 145
     - 99
     - 225
   * - ``u_rb1`` to ``u_ws0``
     - 137
     - 133
     - 224
   * - ``u_ws0`` to ``u_ws1``
     - 191
     - 170
     - 225

The scan runs cut the scan and capture-flop nets that leave the channel between ``u_cb2`` and
``u_cb1`` from 99 in the first placement to 39, but repair buffers the capture-flop outputs inside
the channel, so the busiest cut fell only from 384 to 370.

Estimate flops
--------------

``flow/estimate_ports.tcl`` follows each ``est_*`` port to its flop and times both sides of it at
the slow corner. You run it on a placed database as follows::

   PORTS_DB=3_place.odb PORTS_SDC=3_place.sdc PORTS_LIBS="<ss library> <SRAM libraries>" FLOW_HOME=/opt/orfs/flow \
     openroad -exit -no_init -threads 4 flow/estimate_ports.tcl

.. list-table:: Estimate ports (34 inputs and ``est_ready``)
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - Flop from its pin (Manhattan, um)
     - 1,419 to 1,553, mean 1,480
     - 22 to 47, mean 32
   * - Buffers between pin and flop
     - 2 (4 on ``est_ready``)
     - 1
   * - Slack from an input port to its flop (ns)
     - 6.13 to 6.36
     - 6.60 to 6.81
   * - Slack from the ``est_ready`` flop to its port (ns)
     - 4.92
     - 6.03
   * - Worst slack behind ``pin_data`` (ns)
     - 11.00
     - 9.72
   * - Worst slack into ``est_ready`` and behind ``pin_valid`` (ns)
     - 9.18 and 8.68
     - 3.23

The port paths gain about 0.45 ns and ``est_ready`` 1.1 ns at the constraints' 5.3 ns budgets.
The price is the loop from ``pin_valid`` through the word count to ``est_ready``, which now runs
about 1,500 um each way between the pins and the rest of ``est_in`` and keeps 3.23 ns.

Not checked
-----------

- The channels were not kept closed during repair. With the channels of the P8 database closed
  again, the placement check failed its rows check on 4,582 cells, because a cell inside a
  placement blockage counts as off its rows, fixed or not. The capture flops therefore cannot stay
  in closed channels through the stage's own check. P8 also has 266 cells other than capture flops
  more than 230 um inside a channel, beyond the legalizer's reach of 500 sites, and legalizing the
  globally placed P8 with the channels and south rows closed failed on 3,031 cells after 14 minutes.
- The first placement (commit 6e4c77b) has no overflow figure, because the probe failed with
  GRT-0228. Its cause in the router was not investigated, and it could recur on other placements.
- No clock tree, flow global route, detailed route or antenna repair was run on this placement,
  and the timing above has ideal clocks and placement parasitics.
- The overflow with the ECO pins was not sorted by region. ``layout.png`` still shows P8.
