Run G3: global route after aligning the macros and blocking the channel middles
===============================================================================

The floorplan of commit d54d3d8 moved every macro edge to within 1.3 um of a GCell boundary, widened
the channels between stacked macros to 66.46 um and closed their middle to placement, leaving a
15 um band of rows beside each macro. ``flow/grt_probe.tcl`` routed the globally placed database
(``3_3_place_gp.odb``, before legalization and repair, with the held soft-symbol and estimate units
spread over the rows above ``u_ws1`` and ``u_cb0``) with the adjustments of that commit (0.45 on met1,
0.35 on met2). It ran 78 minutes and ended far worse than G1::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            216399        235966          109.04%            22 /  3 / 68697
   met2            343061        360405          105.06%             3 / 24 / 83118
   met3            373545        302777           81.06%            34 /  5 / 35869
   met4            233951        149219           63.78%             3 /  9 / 23300
   Total          1166956       1048367           89.84%            62 / 41 / 210984
   [INFO GRT-0018] Total wirelength: 9940057 um

.. list-table::
   :header-rows: 1

   * - Figure
     - G1 (40 um channels, P2 database)
     - G3 (66 um channels, middles blocked)
   * - Overflow (tracks)
     - 66,542
     - 210,984
   * - Routed wire length (um)
     - 7,539,616
     - 9,940,057
   * - Overflow over the macros, horizontal and vertical
     - about 93% of the listed GCells
     - 26,802 and 28,832 of the sample of 20,000 GCells
   * - Rows above ``u_cb0`` and ``u_ws1`` (horizontal overflow)
     - not measured
     - 3,228 and 4,365

``G3_congestion.png`` shows full-height vertical bands over both macro columns. The cells left in the
channel bands and the held units spread over the north rows are joined to cells straight south of
them, and the router takes those nets across the macros rather than around through the spine. The
edge alignment removed the band along the east column's spine-side edge that G1 showed, but the
crossing nets dominate. The global placer also reported a minimum feasible density of 0.63 against
its target of 0.6.

Two further faults of that commit showed in the placement that followed. ``flow/detail_place.tcl``
removed the channel blockages with the partial ones (a full blockage has a maximum density of 0),
so the global router's region adjustment found nothing. Moving the held units into rows that the
global placer had already filled left 3,996 cells, then 1,359 with a 1,000 um reach, that the
legalizer could not place, and doubled the wire length to 8.39 m (HPWL).

The next floorplan keeps every channel between stacked macros closed to placement and moves only
the flops that capture the macros' read data back beside their pins after global placement, keeps
the north rows free during global placement and moves the held units into them afterwards, and
gives met1 and met2 adjustments of 0.3 and 0.25.
