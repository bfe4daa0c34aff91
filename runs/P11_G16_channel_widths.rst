Runs P11 and G16: the middle west channel widened by its demand
===============================================================

Cause
-----

In the global route of run G15, 3,508 of the 6,724 tracks of overflow in ``congestion.rpt`` lay in
GCells of zero capacity, that is over macros. Sorted by region, the overflow was (tracks)::

   spine (all)           3,128   of which beside u_rb0 (x 1,250 to 1,593, y < 750): 2,309
   over u_cb1            1,678
   over u_cb2              783
   channel u_cb2-u_cb1     399
   over u_rb0              367
   the two other west channels, together: 53; the east channels, together: 61

Every port pin of the nine macros is wired. Each 512x32 macro has 72 pins on its port-0 data edge
(``din0``, ``dout0``, ``wmask0`` and two address bits of each port) and 35 on its port-1 edge. With the
plan's alternating orientations, the channel between ``u_cb2`` and ``u_cb1`` takes both port-0 edges,
144 pins, and with the sample bus about 370 nets, against 132 and 149 in the west channels beside it.
All leave through the channel's mouth on the spine. An earlier trial of the same idea, kept out of the
repository, gave the middle channel one GCell from each neighbour (80.26 um) and cut the overflow of a
three-round global route of the same placement from 8,122 to 4,234 tracks.

Change
------

- ``MACRO_CHANNELS_WEST = 52.5 94 52.5`` sets the west channels from south to north before the edges
  are aligned to the GCells, which gives 52.66, 94.06 and 52.66 um (66.46 um each before). The east
  column keeps 66.46 um. ``MACRO_CHANNEL``, the smallest channel, is 52.5 um, above the plan's 40.
- ``flow/clear_columns.tcl`` moves repair cells that land over a macro column to the spine beside it
  before each legalization, except cells wired to a macro pin or a port. In this run it moved 988
  cells at the first legalization and 157 at the second.

P11 and G16 ran the flow of commit 38c48d4 from the
floorplan to the global route with ``make grt NUM_CORES=4``, beside the detailed route and sign-off
run of R2 and CI rehearsal C10.

Results
-------

The macros of the west column now stand at 81.53, 550.73, 1,061.33 and 1,530.53 um; every macro edge
cuts at most 1.27 um into its GCell. Placement ends at -0.02 ns at the slow corner with ideal clocks
(+0.02 ns in P9). The balance of the core clock ends at a spread of 0.513 ns over 12,065 flip-flops
with 395 delay cells (0.399 ns and 517 in K7), and repair inserted 816 hold buffers (812 in K7).

The global route took 306 s on four threads (G15: most of a 24-minute stage)::

   met1            395286        231253           58.50%             4 /  1 / 468
   met2            412455        267006           64.74%             0 /  6 / 1459
   met3            377021        199365           52.88%             4 /  1 / 589
   met4            237766        129128           54.31%             1 /  4 / 883
   Total          1422528        826752           58.12%             9 / 12 / 3399
   [INFO GRT-0018] Total wirelength: 7849322 um

.. list-table:: Overflow in ``congestion.rpt`` by region (tracks)
   :header-rows: 1

   * - Region
     - G15
     - G16
   * - Over ``u_cb1``
     - 1,678
     - 509
   * - Over ``u_cb2``
     - 783
     - 24
   * - Channel ``u_cb2`` to ``u_cb1``
     - 399
     - 54
   * - Spine beside ``u_rb0``
     - 2,309
     - 668
   * - Rest of the spine
     - 819
     - 1,474
   * - Over ``u_rb0``
     - 367
     - 91
   * - Everything else
     - 369
     - 187
   * - Total in the report
     - 6,724
     - 3,007
   * - Of which over macros (zero capacity)
     - 3,508
     - 1,106

The overflow halves, and the part over the macros falls to a third. The spine away from ``u_rb0``
takes more, mainly where the moved repair cells now stand. The stage's report gives setup -0.80 ns
and TNS -21.35 ns at the slow corner with global-route parasitics (G15: -0.54 and -17.65), on the
same path as in G15, from ``u_regenerator/operand_new[1]`` into the regenerator's accumulator.
``check_antennas`` finds 1,241 nets over their ratio (1,055 in G15). The flow's SDC leaves
``test_mode`` free, so the route from that port through the new scan output gate to ``scan_out[15]``
is timed there and misses by 0.09 ns; sign-off holds ``test_mode`` constant in every mode.

Not done: detailed routing of G16, and any change for the spine beside ``u_rb0``, where
``u_despreader``'s nets still overflow and where 8,960 of the 20,141 markers of R2's detailed route lie.
