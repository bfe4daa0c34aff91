Runs G9 and G10: the soft-symbol FIFO held in the rows above u_ws1
==================================================================

``u_sym_out`` has 1,029 cells after synthesis, and every flop of the FIFO is among them: 336 plain
scan flops (the 304 word bits and the 32 data bits of the output register) and 27 with reset or
set (pointers, count, valid and flags). Before these runs, ``flow/hold_units.tcl`` held only the
cells on the ``sym_*`` nets. After port buffering those are the 40 port buffers, so the output
register stayed with the rest of the FIFO in the spine beside ``u_ws0``, about 1,700 um from its pins.

``flow/hold_fifo.tcl`` now runs after global placement without the pins and before the scan chains
are stitched. It moves the cells of ``u_sym_out`` and the 12 scan-enable buffers that serve only
them into a block at the east end of the rows above ``u_ws1``, as tall as the rows and filled to the
placement density, keeping each cell's rank along x and y. In G10 the cells on the ``sym_*`` nets
(the output register, its enable muxes and the ``sym_ready`` logic) go to the east end of the block,
against the pins. The cells are fixed for the second global placement and released to the legalizer
by ``flow/hold_units.tcl``. The estimate input is unchanged::

   G9   Held 1041 cells of the soft-symbol FIFO (363 flip-flops, 16428 um2) from 1778.9 to 2276.1 um above u_ws1
   G10  Held 1041 cells of the soft-symbol FIFO (363 flip-flops, 16428 um2, 88 on its ports) from 1778.9 to 2276.1 um above u_ws1
   G10  chain 13 clk_core 861 u_win_gen/cb_addr1\[6\]$_DFFE_PP_ u_sym_out/sym_code\[1\]$_DFFE_PN0P_

Because the scan chains are stitched with the FIFO already in place, it ends chain 13. At global
placement 14 scan nets (chain links and scan enables) join the FIFO to other cells, with 7.6 mm of
half-perimeter, against 107 nets and 25.4 mm in the reference. Moving the FIFO after global
placement instead, which was tried only on the reference database, made those 107 nets 160 mm long.

The reference is the flow's own placement of the same netlist with the scripts of commit aaf5e59
(no FIFO hold). G9 ran the scripts of commit d2f409e and G10 those of commit 74c70b4. The
placements ran on four threads. The four probes of the reference and G9 ran side by side on one
thread each, and the two of G10 on two threads each, each in 35 to 40 minutes.

Placement
---------

The first detailed placement of G9 stopped at the stage's own placement check::

   [WARNING DPL-0011] Padding check failed (1).
    g_lane\[0\].u_lane/u_shared/_500__972
   [ERROR DPL-0033] detailed placement checks failed.

``improve_placement`` had left this tie cell in lane 0 one site from another, against the padding
that ``flow/detail_place.tcl`` gives tie cells. The reference had passed the same check.
``ENABLE_DPO`` is now 0, and ``flow/repair_place.tcl`` runs ``improve_placement`` first, so that its
legalizer after repair restores the padding. Both placements then passed (G10 shown)::

   worst slack max 0.03
   tns max 0.00

.. list-table:: Placement, ``make timing-place`` equivalent, ideal clocks
   :header-rows: 1

   * - Figure
     - P7
     - Reference
     - G9
     - G10
   * - Setup WNS at ss_100C_1v60
     - -0.09 ns
     - -0.09 ns
     - +0.02 ns
     - +0.03 ns
   * - Setup TNS at ss_100C_1v60
     - -0.09 ns
     - -0.09 ns
     - 0
     - 0
   * - Hold WNS at ss_100C_1v60 and ff_n40C_1v95
     - -
     - 0.31 ns, 0.10 ns
     - 0.40 ns, 0.11 ns
     - 0.37 ns, 0.12 ns
   * - Standard-cell area
     - 1,232,190 um2
     - 1,232,190 um2
     - 1,235,410 um2
     - 1,235,986 um2
   * - ``sym_*`` pin to its ``u_sym_out`` cell, mean and worst
     - -
     - 1,702 um, 1,865 um
     - 267 um, 474 um
     - 37 um, 81 um
   * - Worst arrival at a ``sym_*`` output (slack)
     - -
     - 3.07 ns (4.57 ns)
     - 1.80 ns (5.83 ns)
     - 1.65 ns (5.98 ns)
   * - Slack from ``sym_ready`` into the FIFO
     - -
     - 2.78 ns
     - 3.45 ns
     - 3.44 ns
   * - Slack from ``rst_core_n`` to the FIFO (max delay), and of its recovery
     - -
     - 5.47 ns, 5.03 ns
     - 4.84 ns, 5.18 ns
     - 5.05 ns, 5.40 ns
   * - Cells in the rows above ``u_ws1`` (tap cells aside), of them FIFO
     - -
     - 128, 1
     - 1,228, 1,072
     - 1,230, 1,094
   * - Cell area in those rows (41,184 um2)
     - -
     - 7%
     - 50%
     - 51%

The worst setup endpoints of all three are in the lanes and the regenerator, away from the FIFO.
The 0.1 ns between the reference and G9 or G10 cannot be laid to the FIFO, because both also moved
``improve_placement``. Of the cells of ``u_sym_out`` after repair, only the buffers that
``repair_design`` put on long wires into the FIFO (34 in G9, 30 in G10) lie outside the rows.

Global route
------------

``flow/grt_probe.tcl`` routed the placements with the base pins and with the ECO pins (the ``sym_*``
pins moved to the north edge above ``u_ws1``)::

   Reference      Total          1402946        931467           66.39%            51 / 33 / 48790
   Reference ECO  Total          1402946        932852           66.49%            48 / 31 / 48971
   G9             Total          1403034        935490           66.68%            40 / 27 / 43465
   G9 ECO         Total          1403034        937527           66.82%            91 / 27 / 42963
   G10            Total          1402368        937299           66.84%            52 / 30 / 45642
   G10 ECO        Total          1402368        933945           66.60%            39 / 46 / 44266

.. list-table:: Overflow by region (tracks, horizontal and vertical together)
   :header-rows: 1

   * - Region
     - G6, base
     - G7, ECO
     - Reference, base
     - Reference, ECO
     - G9, base
     - G9, ECO
     - G10, base
     - G10, ECO
   * - Beside ``u_taps`` (west, east)
     - 7
     - 5
     - 21
     - 15
     - 16
     - 13
     - 17
     - 17
   * - Above ``u_taps``
     - 1
     - 0
     - 0
     - 0
     - 2
     - 5
     - 0
     - 3
   * - Rows above ``u_cb0`` and ``u_ws1`` together
     - 43
     - 47
     - 36
     - 31
     - 91
     - 104
     - 91
     - 94
   * - Rows above ``u_cb0``
     - -
     - -
     - 12
     - 5
     - 17
     - 17
     - 14
     - 14
   * - Rows above ``u_ws1``
     - -
     - -
     - 24
     - 26
     - 74
     - 87
     - 77
     - 80
   * - North 100 um
     - 44
     - 47
     - 36
     - 31
     - 93
     - 109
     - 91
     - 97
   * - Channel ``u_cb2`` to ``u_cb1``
     - 895
     - 955
     - 683
     - 627
     - 813
     - 747
     - 688
     - 746
   * - Other channels between stacked macros
     - 789
     - 774
     - 901
     - 906
     - 907
     - 861
     - 867
     - 836
   * - Over the macros
     - 25,516
     - 25,056
     - 29,105
     - 29,459
     - 28,794
     - 28,104
     - 30,273
     - 28,608
   * - Total (router)
     - 39,263
     - 38,093
     - 48,790
     - 48,971
     - 43,465
     - 42,963
     - 45,642
     - 44,266

With the FIFO above ``u_ws1`` the overflow of the block falls against the reference, by 5,325
tracks (G9) and 3,148 (G10) with the base pins and by 6,008 and 4,705 with the ECO pins. G9 and G10
differ only in where the port cells sit inside the block, yet their totals differ by 2,177 tracks,
1,479 of them over the macros, so a difference of that size between two placements says little. In the reference's picture vertical overflow runs over ``u_ws0`` and ``u_rb1``,
between its FIFO beside ``u_ws0`` and the pins. In G10 (``G10_congestion.png``) most of it is gone
from the east halves of those two macros, and the overflow over ``u_ws1`` is much as in the
reference. This was not traced net by net.

The rows above ``u_ws1`` themselves get worse, 77 tracks in G10 against 24 with the base pins, and
76 of them lie in the lowest row of routing cells, the one that the macro's north edge cuts. There 30
FIFO cells share the first placement row with 11 cells of ``u_ws1`` and 25 others, above the 72
signal pins on ``u_ws1``'s north edge. Moving the pins north changes the rows above ``u_ws1`` by
3 tracks in G10 and 13 in G9, against 2 in the reference. Keeping the FIFO out of that first row is
the next thing to try.

G6 and G7 routed the placement of P5, an older netlist, so their totals are given for scale only.

Not checked
-----------

- The reference with the base pins listed exactly 20,000 overflowing cells, which looks like the
  limit of the router's report, so its region figures may be low. The other probes listed fewer.
- No clock tree was built. The FIFO's clock gate (``u_clk_ctrl``) stays in the spine, so
  ``clk_out`` now reaches the corner, and the skew of the tree is not known.
- The 40 other nets between the FIFO and the spine (write data, handshake and busy) are long, 39.0 mm
  at global placement in G10 against 4.4 mm in the reference. The block's own nets are more than twice
  as long (54.7 mm against 23.6 mm), because the block is 497 um by 55 um.
- The floorplan was copied from the reference. ``flow/macros.tcl`` changed only in comments and a
  message.
- No detailed route was made, and the probe does not run pin access.
- ``make grt-probe`` stopped because ``flow/global_route.tcl`` reads ``MACRO_CHANNEL``, which the
  Makefile did not pass. It is passed now, and these probes ran the same script by hand.
