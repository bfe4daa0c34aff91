Runs G4 and G5: global route with the channels closed and the read-data flops at their pins
===========================================================================================

The floorplan of G3 left a 15 um band of rows open beside each macro in the channels, and the cells
that the global placer put there were joined across the macros. In this run every channel between
stacked macros is closed to placement during global placement. Afterwards ``flow/capture_flops.tcl``
moves the 512 flops that capture the macros' read data back beside their ``dout`` pins and opens the
channels to the legalizer, which leaves the other cells in the spine. The rows above ``u_cb0`` and
``u_ws1`` are kept free during global placement for the held estimate input and soft-symbol output.
met1 and met2 get adjustments of 0.3 and 0.25 in place of 0.45 and 0.35, and the router ten rip-up
rounds.

Global route of the globally placed database (``3_3_place_gp.odb``, no repair), 5.5 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            247912        209445           84.48%            16 /  2 / 33005
   met2            405771        312205           76.94%             2 /  9 / 23849
   met3            373545        257779           69.01%            13 /  2 / 13107
   met4            233951        120717           51.60%             1 /  7 / 6225
   Total          1261179        900146           71.37%            32 / 20 / 76186
   [INFO GRT-0018] Total wirelength: 8333799 um

.. list-table:: Overflow by region, from the sample of 20,000 overflowing GCells
   :header-rows: 1

   * - Region
     - Horizontal
     - Vertical
   * - Over the west column
     - 7,003
     - 5,944
   * - Over the east column
     - 7,771
     - 8,149
   * - Rows above ``u_cb0`` (estimate input)
     - 3,060
     - 218
   * - Rows above ``u_ws1`` (soft-symbol output)
     - 4,316
     - 412
   * - Spine
     - 1,052
     - 1,183
   * - Beside and above ``u_taps``
     - 445
     - 936
   * - Channels between stacked macros
     - 548
     - 282

The overflow fell from 210,984 to 76,186 tracks. The global placer's minimum feasible density rose to
0.70 with the closed channels and the reserved rows. The nets named most often in the overflowing
GCells are those of ``sym_out`` (17,680) and ``est_in`` (9,021), whose 1,840 cells were spread over the
rows above the column ends and joined from there to the spine, many of them straight across the
macros. The next placement therefore holds only the flops on the soft-symbol and estimate ports
beside their pins, which is what the revised port budgets need, and leaves both units to the global
placer.

This route is of a database before legalization and repair, and no detailed route was made from it.

Run G5 is the same global route after that change (commit c038660), again of the globally placed
database, 3.6 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            246221        154463           62.73%            7 /  1 / 5694
   met2            405771        268676           66.21%            1 /  9 / 4033
   met3            373545        227459           60.89%            6 /  1 / 2386
   met4            233951        111294           47.57%            1 /  3 / 451
   Total          1259488        761892           60.49%            15 / 14 / 12564
   [INFO GRT-0018] Total wirelength: 7080724 um

.. list-table::
   :header-rows: 1

   * - Figure
     - G3
     - G4
     - G5
   * - Overflow (tracks)
     - 210,984
     - 76,186
     - 12,564
   * - Routed wire length (um)
     - 9,940,057
     - 8,333,799
     - 7,080,724
   * - Usage of the derated tracks
     - 89.8%
     - 71.4%
     - 60.5%

G5 is the floorplan of the release. Repair, the clock tree and legalization still add cells and
wire, so the overflow of the routed block will be higher than G5's.
