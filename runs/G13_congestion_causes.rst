Run G13: where the global-route overflow comes from
===================================================

The overflow of the block is not spread over the macros. Most of it belongs to the 65 um of rows
below the two columns, south of ``u_cb3`` and ``u_rb0``, which the placer fills with lane and
despreader logic. Each of these strips is a 683 um dead end whose nets can leave only through its
65 um mouth at the spine, so the router sends them across ``u_rb0`` and ``u_cb3``, where the SRAM
obstructions leave no track. The channel between ``u_cb2`` and ``u_cb1`` comes second. It carries
twice the nets that its tracks can hold.

The figures come from the congestion report of the flow's own global route after the clock tree
(G12, ``/tmp/g12/congestion.rpt``) and from the probe of the G10 placement
(``/var/cache/blencathra-eq/fifo/g9/g10``), whose database is still at hand. The G12 database had
been overwritten by the main flow, so its nets are sorted by name only::

   G12  met1            375923        262728           69.89%            14 /  1 / 13924
   G12  met2            412444        289979           70.31%             1 / 11 / 8316
   G12  met3            376837        202272           53.68%             9 /  1 / 7405
   G12  met4            237744        124937           52.55%             1 /  5 / 2200
   G12  Total          1402948        879916           62.72%            25 / 18 / 31845
   G10  Total          1402368        937299           66.84%            52 / 30 / 45642

The G12 report lists 15,909 GCells with 31,725 tracks of overflow, so it is complete. 21,658 of those
tracks are in GCells with no capacity at all, 20,621 of them over the macros. Horizontal GCells
carry 21,323 tracks and vertical ones 10,402. The report gives no layer for a GCell, and the
router's totals above put most of the overflow on met1 and met2.

Scripts
-------

.. list-table::
   :header-rows: 1

   * - Script
     - Use
   * - ``flow/congestion_causes.py``
     - Sums a congestion report by region (channels, column-end rows, over each macro by depth,
       spine) and shares each GCell's overflow among the nets listed there. Given the output of
       ``flow/net_kinds.tcl`` it also sorts the nets over the macros by where their pins lie.
   * - ``flow/net_kinds.tcl``
     - Sorts every net named in a congestion report as macro pin, capture flop, clock, scan, hold or
       logic, from the database.
   * - ``flow/strip_demand.tcl``
     - Counts, for each channel and column-end row, its cells, the nets that leave it, the busiest
       vertical cut (each net's pins spread out to the spine-side mouth) and the met1 and met3 tracks.
   * - ``flow/grt_probe_channels.tcl`` (commit 30f80da, since removed)
     - Routed a placed database as ``make grt-probe`` did, without the channels' met1 adjustment.

You run the first three as follows, and ``make grt-probe`` now routes as the fourth did::

   python3 flow/congestion_causes.py congestion.rpt outlines.txt [net_kinds.tsv]   # outlines.txt from make grt-probe
   KINDS_DB=3_place.odb KINDS_REPORT=congestion.rpt KINDS_OUT=net_kinds.tsv openroad -exit -no_init flow/net_kinds.tcl
   DEMAND_DB=3_place.odb openroad -exit -no_init flow/strip_demand.tcl

Where the overflow is
---------------------

.. list-table:: Overflow by region (tracks, horizontal and vertical together)
   :header-rows: 1

   * - Region
     - G12, after the tree
     - G10 probe, placed
   * - Rows south of ``u_cb3`` and ``u_rb0``
     - 8,170
     - 6,262
   * - Over ``u_rb0``
     - 10,063
     - 7,628
   * - Over ``u_cb3``
     - 4,787
     - 9,252
   * - Over ``u_cb2``
     - 2,492
     - 4,351
   * - Over ``u_cb1``
     - 1,695
     - 5,123
   * - Over ``u_rb1``, ``u_ws0``, ``u_ws1`` and ``u_taps``
     - 1,602
     - 3,919
   * - Channels (of them ``u_cb2`` to ``u_cb1``)
     - 1,228 (839)
     - 1,555 (688)
   * - Rows north of ``u_cb0`` and ``u_ws1``
     - 71
     - 91
   * - Spine and die edges
     - 1,617
     - 1,510
   * - Total
     - 31,725
     - 39,691

In G12 the overflow over ``u_rb0`` lies along its south edge: 8,665 of its 10,063 tracks are within
200 um of that edge, and over ``u_cb3`` 3,650 of 4,787. Together with the rows themselves that is
20,485 tracks, 65% of the block. ``u_cb0`` has none. Horizontal overflow in the south rows is 7,669
tracks in 1,230 GCells, whose capacity is 16 tracks (median). By hierarchy, the nets of
``u_despreader`` take 5,816 tracks in the south rows and 6,406 over ``u_rb0``, and those of lanes 1,
2 and 4 take 1,287 in the rows and 1,562 over ``u_cb3``.

.. list-table:: Overflow of G10 by net kind (tracks, shared among the nets of each GCell)
   :header-rows: 1

   * - Region
     - Logic
     - Capture flops
     - Macro pins
     - Scan
     - Clock
   * - Column-end rows
     - 4,884
     - 198
     - 274
     - 957
     - 41
   * - Over the macros
     - 18,877
     - 4,721
     - 4,165
     - 2,456
     - 53
   * - Channels
     - 647
     - 383
     - 283
     - 238
     - 1
   * - Spine and die edges
     - 1,029
     - 87
     - 115
     - 270
     - 7
   * - Total
     - 25,437
     - 5,389
     - 4,837
     - 3,921
     - 102

Capture-flop nets are those of the 512 flops on a macro's read data, and the order is macro pin,
capture flop, clock, scan, logic. G10 has no clock tree and no hold buffers (5 tracks on cells named
``hold``). In G12 the nets named as clock nets take 383 tracks, so the tree is not a cause. Its scan
nets mostly carry plain net names, and hold buffers cannot be told apart by name.

Over the macros, 10,741 tracks of G10 are on 242 logic nets whose pins lie only in a column-end row
and the spine, which could run along the row. Logic nets from a channel to the spine take 4,179
(144 nets), capture-flop nets from a channel to the spine 2,473 (63 nets), and scan nets 1,202
(column end and spine, 21 nets) and 987 (channel and spine, 60 nets). Nets with pins in two
channels, which have to cross a macro or go round through the spine, take only 854.

Can the channels carry their nets
---------------------------------

``flow/strip_demand.tcl`` on the G10 placement gave the figures below. The capacity of a cut is
0.7 of its met1 tracks and 0.9 of its met3 tracks, as the layer adjustments leave them. The
channels' region adjustment takes a further 32 met1 tracks off each channel cut (below). The
overflowing GCells in the channels and rows show 15 to 16 tracks each, about 154 for a channel cut,
because rails and pins take their share.

.. list-table:: Horizontal demand and capacity (G10 placement)
   :header-rows: 1

   * - Strip
     - Height (um)
     - Cells (utilization)
     - Nets leaving
     - Busiest cut
     - met1 / met3 tracks
     - Capacity
     - Demand / capacity
   * - South of ``u_cb3``
     - 65.21
     - 3,471 (76%)
     - 428
     - 453
     - 192 / 96
     - 221
     - 2.05
   * - ``u_cb3`` to ``u_cb2``
     - 66.46
     - 186 (8%)
     - 165
     - 165
     - 195 / 98
     - 225 - 32
     - 0.86
   * - ``u_cb2`` to ``u_cb1``
     - 66.46
     - 307 (12%)
     - 363
     - 372
     - 195 / 97
     - 224 - 32
     - 1.94
   * - ``u_cb1`` to ``u_cb0``
     - 66.46
     - 174 (8%)
     - 128
     - 129
     - 196 / 98
     - 225 - 32
     - 0.67
   * - North of ``u_cb0``
     - 60.29
     - 154 (8%)
     - 172
     - 174
     - 177 / 89
     - 204
     - 0.85
   * - South of ``u_rb0``
     - 65.21
     - 1,798 (68%)
     - 329
     - 373
     - 192 / 96
     - 221
     - 1.69
   * - ``u_rb0`` to ``u_rb1``
     - 66.46
     - 177 (8%)
     - 145
     - 145
     - 195 / 98
     - 225 - 32
     - 0.75
   * - ``u_rb1`` to ``u_ws0``
     - 66.46
     - 88 (4%)
     - 137
     - 137
     - 195 / 97
     - 224 - 32
     - 0.71
   * - ``u_ws0`` to ``u_ws1``
     - 66.46
     - 217 (9%)
     - 186
     - 191
     - 196 / 98
     - 225 - 32
     - 0.99
   * - North of ``u_ws1``
     - 60.29
     - 1,230 (50%)
     - 190
     - 241
     - 177 / 89
     - 204
     - 1.18

The two south rows and the channel between ``u_cb2`` and ``u_cb1`` cannot carry their nets on any
reckoning. The channel between ``u_ws0`` and ``u_ws1`` is at its capacity, and the other channels fit
on paper but not at the 154 tracks that the congested GCells show. The south rows hold 3,471 and
1,798 cells, mainly lanes 4, 2 and 1 (1,691, 575 and 419) below ``u_cb3`` and ``u_despreader``
(1,246) below ``u_rb0``, at a higher density than the spine (70%).

The 363 nets that leave the channel between ``u_cb2`` and ``u_cb1`` are 195 buffer and logic nets,
65 scan nets, 42 ``din0`` nets, 40 capture-flop outputs, 13 ``addr0`` nets, 6 ``wmask0`` nets and
the clock and chip select. The channel holds 64 capture flops and 238 buffers, which repair placed
there after ``flow/capture_flops.tcl`` had opened the channels for the legalizer. 39 of those
buffers have both nets leaving the channel, so they only pass through it. The other channels hold
56 to 153 buffers, 89 of them passing through. With one run of the scan chain per channel, 65 scan
nets would become 2 or 3.

The channels' met1 adjustment works against its purpose. ``set_global_routing_region_adjustment``
takes a share off each edge on top of the layer adjustment, so the 0.1 in
``flow/global_route.tcl`` removes tracks from the channels rather than restoring them. The
router's own resource count for the G10 placement shows it::

   G10, flow adjustments          met1       Horizontal     592580        375312          36.66%
   without the channel 0.1        met1       Horizontal     592580        394631          33.40%
   0.1 added on the end rows      met1       Horizontal     592580        364305          38.52%

The six channels lose 19,319 met1 edges, 32 tracks per channel cut.

What to change
--------------

The evidence supports these changes, cheapest first.

1. Remove the channels' met1 region adjustment from ``flow/global_route.tcl``. This gives each
   channel cut back its 32 met1 tracks. On the G10 placement it lowers the overflow from 45,642 to
   34,434 tracks (below).
2. Close the rows south of ``u_cb3`` and ``u_rb0`` to placement as the channels are, except for the
   capture flops of the pins on those edges. The rows then carry the 39 to 65 pin and capture-flop
   nets that leave them today, against 221 tracks. This moves 5,269 cells, about 64,000 um2, into the
   spine, whose utilization would rise from 70% (1,119,227 um2 of cells on 1,592,507 um2) to 74%.
3. Keep the channels closed during repair, opening them only for the legalizer of the capture
   flops, and stitch the capture flops of each channel as one run of the scan chain. In the channel
   between ``u_cb2`` and ``u_cb1`` this would remove about 78 tracks of buffers passing through and
   about 62 scan nets, leaving about 225 nets.
4. To give the spine back what change 2 takes and to widen the channels, raise ``MACRO_CHANNEL``
   from 60 to 95 um. If ``flow/macros.tcl`` aligns the edges as it does now, each channel grows by
   five GCells (34.5 um) to about 101 um and the die by 103.5 um to 2,290.34 x 2,127.18 um. The
   aspect ratio is then 1.08:1. The starting utilization falls from 45.0% to 40.3% (915,792 um2 over
   2,270,452 um2), still inside the 45 +- 5% that ``tests/floorplan/check_floorplan.tcl`` accepts,
   which rules out anything much wider. The spine gains 92,700 um2, which brings it back to 70% with
   the south rows closed. A 101 um channel has about 341 tracks per cut without the region
   adjustment (3.38 tracks per um), enough for the 225 nets left by change 3 and close to the 372 of
   today.

A wider channel alone does not reach the largest share of the overflow, which comes from the south
rows, and a wider column end would only let more logic into them.

Test of change 1
----------------

``flow/grt_probe_channels.tcl`` (commit 30f80da, which set no channel width so that
``flow/global_route.tcl`` found no channel) routed the G10 placement (``3_place.odb``) with the router's default
fifty rounds on four threads in 28 minutes, against the G10 probe with the flow's adjustments::

   G10            Total          1402368        937299           66.84%            52 / 30 / 45642
   G13            met1            394631        285332           72.30%            19 /  2 / 11253
   G13            met2            412452        318927           77.32%             3 / 29 / 16714
   G13            met3            376846        197201           52.33%            18 /  2 / 4880
   G13            met4            237758        121550           51.12%             2 /  6 / 1587
   G13            Total          1421687        923010           64.92%            42 / 39 / 34434
   G13            [INFO GRT-0018] Total wirelength: 8830033 um

.. list-table:: Overflow of the G10 placement by region (tracks)
   :header-rows: 1

   * - Region
     - Flow adjustments (G10)
     - Without the channel adjustment (G13)
   * - Rows south of ``u_cb3`` and ``u_rb0``
     - 6,262
     - 6,575
   * - Over ``u_rb0``
     - 7,628
     - 8,352
   * - Over ``u_cb3``
     - 9,252
     - 10,242
   * - Over ``u_cb2`` and ``u_cb1``
     - 9,474
     - 6,309
   * - Over ``u_rb1``, ``u_ws0``, ``u_ws1`` and ``u_taps``
     - 3,919
     - 506
   * - Channel ``u_cb2`` to ``u_cb1``
     - 688
     - 439
   * - Other channels
     - 867
     - 505
   * - Rows north of ``u_cb0`` and ``u_ws1``
     - 91
     - 115
   * - Spine and die edges
     - 1,510
     - 1,277
   * - Total in the report
     - 39,691
     - 34,320

The overflow falls by 11,208 tracks (25%) and the wirelength by 200,045 um. The gain lies in the
channels and over the macros beside them, and the east column above ``u_rb0`` is almost clean. The
south rows and the macros above them get slightly worse, from 23,142 to 25,169 tracks, and now hold
73% of the overflow. Change 1 therefore does not replace change 2. The G9 and G10 probes showed
that two placements can differ by about 2,000 tracks, but this is one placement routed twice, and
the difference is five times that.

Not checked
-----------

- Change 1 was tested on the placed G10 database only, without the clock tree, pin access, the
  flow's ten rounds or a detailed route. ``flow/global_route.tcl`` has since dropped the channel
  adjustment, so ``make grt-probe`` now routes as this probe did, and the probe script was removed.
- Changes 2 to 4 were not placed or routed. The cells moved out of the south rows and their effect
  on timing and on the spine's congestion are estimates from areas.
- The G12 database was gone, so its nets were sorted by name and its hold buffers could not be
  told apart. The kinds by database come from G10, which has no clock tree.
- The demand of a strip is a lower bound: each net is spread only from its pins in the strip to the
  mouth, with no Steiner points, detours or vertical demand.
- A first probe that added a 0.1 met1 adjustment on the column-end rows, meant to give them more
  tracks, was stopped after its resource count showed that it removes 11,007 instead.
- The alignment of the wider channels by ``flow/macros.tcl`` and the pin access of the end rows and
  channels were not checked, and no detailed route was made.
