Revision B
==========

Revision B is revision A's routed block with the soft-symbol bus on the north edge and with longer
budgets outside the block for the soft symbols and the channel estimates. It is made by ECO on
revision A's final database, so the clock tree, the SRAMs, the power grid, the die and the core stay
as they are, and revision A's RTL, constraints and flow scripts are not changed. Every figure quoted
for a run is in that run's record in ``runs/``.

Ports
-----

.. table:: Ports that change in revision B

   ==========================================================  ==================  ==================  =============
   Ports                                                       Edge                Budget each way     Revision A
   ==========================================================  ==================  ==================  =============
   ``sym_valid sym_data sym_stream sym_code sym_last``         north, above        7.3 ns              east, 5.3 ns
   ``sym_ready``                                               ``u_ws1``
   ``est_valid est_data est_last est_ready``                   west                6.7 ns              west, 5.3 ns
   ==========================================================  ==================  ==================  =============

A budget is the ``-max`` input or output delay outside the block, counted from the mean clock
arrival at the registers. ``eco/constraints/blencathra_eq_revb.sdc`` is read after
``constraints/blencathra_eq.sdc`` and replaces its ``-max`` values for these ports. The ``-min``
values of 0 stay. ``eco/flow.sdc`` is the flow's constraint file with the same change.

The north pins take met2, the layer of the south edge. They are placed over the full width of
``u_ws1``, and the pin placer puts each one near its buffer at the east end of the soft-symbol
FIFO.

Limits of the ECO
-----------------

Nothing in the clock tree may change: no clock buffer, gate or delay cell is added, removed,
resized or moved, and no register changes its master or place. The SRAMs, tap cells, supply wiring,
die and core must stay exactly as in revision A. At most 3% of revision A's standard cells (tap and
fill cells aside) may be added, moved or resized, counted together.

Running
-------

You build revision B with ``make revb``. It reads revision A's ``6_final.odb`` and its parasitics,
so revision A must have been built to the finish stage first. You can name another database on the
command line, for example ``make revb REVA_DB=build/revA/6_final.odb``, and the parasitics are then
taken from the ``.spef`` beside it unless ``REVA_SPEF`` is given. ``make signoff-revb`` builds
revision B and then runs its whole sign-off, and ``make signoff`` does both after revision A's.

You can try the pin move and the repair on an earlier stage of revision A before its final database
exists, for example on the global route with ``make revb-grt REVA_DB=.../5_1_grt.odb REVA_SPEF=
REVB_RESULTS=build/trial``. With ``REVA_SPEF`` empty the port paths are timed with wires estimated
from placement.

.. table:: Settings

   ===========================  =========  ===============================================================
   Variable                     Default    Meaning
   ===========================  =========  ===============================================================
   ``REVA_DB``                  base run   revision A's final database
   ``REVA_SPEF``                beside it  revision A's extracted parasitics, used to time the port paths
   ``ECO_SETUP_MARGIN``         0.05       setup margin of the port path repair (ns)
   ``ECO_HOLD_MARGIN``          0.0        hold margin of the port path repair (ns)
   ``ECO_ROUTE_END_ITERATION``  5          last round of the detailed router
   ``REVB_VARIANT``             revb       ORFS flow variant that holds the results
   ``REVB_SIGNOFF``             see below  folder of the whole sign-off run, ``build/signoff/revb``
   ``NUM_CORES``                4          threads of every step
   ===========================  =========  ===============================================================

The results are ORFS's flow variant ``revb`` (``REVB_VARIANT``), in
``build/flow/results/sky130hd/blencathra_eq/revb``, and each stage keeps its own database.

.. table:: Stages

   ==================================  ==================  ==========================================================
   Result                              Made by             Contents
   ==================================  ==================  ==========================================================
   ``eco_1_pins.odb``                  ``eco/revb.tcl``    metal fill removed, soft-symbol pins on the north edge,
                                                           their nets stripped
   ``eco_2_repair.odb``                ``eco/revb.tcl``    port paths repaired, new and resized cells legalized, fill
                                                           cells placed again around them
   ``eco_3_grt.odb``, ``.sdc``         ``eco/revb.tcl``    incremental global route of the changed nets, and the
                                                           constraints as read
   ``eco_4_route.odb``                 ``eco/route.tcl``   detailed route and antenna report
   ``eco_4_route_after_*.spef``,       ``flow/eco.tcl``    both corners extracted from the route, and revision A's
   ``eco_5_eco.odb``                                       post-route ECO run on them without its clock step
   ``6_1_fill.odb``, ``6_final.*``     ORFS ``do-finish``  metal fill, final report, netlist, parasitics and GDS
                                       and ``do-gds``
   ==================================  ==================  ==========================================================

``make revb-grt``, ``make revb-route`` and ``make revb-eco`` stop after the global route, the
detailed route and the repair on the routed revision B.

Repair of the port paths
~~~~~~~~~~~~~~~~~~~~~~~~

The port paths are timed with revision A's extracted parasitics, read from ``REVA_SPEF``. The
stripped soft-symbol nets keep revision A's values there, whose pins on the east edge lay beside
their port buffers, so the wire from each buffer to the north edge is left out. The log gives the
longest such distance. The repair may change the cells between the ``sym_*`` and
``est_*`` ports and their registers, and the nets that run only between those cells. Registers,
clock gates, macros, every cell with a pin on a clock net and every other cell and net are held with
``dont_touch``, which is cleared again once the repair is done. ``repair_design`` then runs on the
whole block. ``repair_timing`` runs for setup only when a port path misses ``ECO_SETUP_MARGIN``, and
for hold only when one misses ``ECO_HOLD_MARGIN``, because it would otherwise walk every internal
miss of revision A, which it cannot touch on the held design. The log gives the worst setup and hold
slack of each port group before the repair, after ``repair_design`` and at the end. On revision A's
final database only ``sym_ready`` missed its budget, and one buffer sized up mended it (run E2). On run
R7's final database the same buffer took ``sym_ready`` from -0.093 to +0.088 ns on estimates, but
once routed its driver ``u_sym_out/_1224_`` drives 552 fF and the path misses by 1.551 ns at sign-off
(run R7), so the repair's estimates do not hold for this net. On run R8's database the buffer took it
from -0.040 to +0.149 ns on estimates, and once routed the driver drives 498 fF and the path misses by
1.181 ns. On R12b's, sized up from ``buf_2`` to ``clkbuf_4``, its net went from 136 to 457 fF once
routed, and ``sym_ready`` missed by 1.168 ns on 10 endpoints, the ten ``mux2_1`` that it selects
seeing 2.2 ns of slew.

Repair on revision B's own wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since the port path repair's estimates do not hold once routed, ``make revb`` then extracts the
routed revision B at both corners and runs revision A's post-route ECO (``flow/eco.tcl``) on it, with
revision B's constraints and without the clock step (``ECO_CLOCK_STEP = 0``), at ``REVB_ECO_CORES``
threads (8). It holds the clock tree as in revision A and repairs the whole block on the extracted
wires, then routes the changed nets for six rounds. On revision A of run R13q it added 15 cells,
resized 28 and moved 8 (run R13b), and on R14q 5, 17 and 6 (run R14b). It shares revision A's
weakness (``runs/R14_third_eco_round.rst``, probe R14p): a resized cell that the legalizer would move
more than 5 um gets its old master back, but the timer keeps its nets' estimates. On R14b the repair
put back 86 resized cells and then reported no violation, and ``sym_ready`` still misses by 0.507 ns
once routed.

On run R17 (run R17b) a second weakness showed: the incremental global route gave ``sym_ready`` 100
guides around the north-east of the die, from its pin 73 um above its port buffer ``input7974`` down
the east edge to y 1,525 um and back, and the detailed route followed them (516 fF at ss, 2.1 ns of
slew at the buffer). No later stage routes that net afresh, so revision B misses setup from
``sym_ready`` by about 2.2 ns (``runs/R17_design_rule_sizing.rst``).

Both repairs, ``eco/revb.tcl`` and ``flow/eco.tcl``, run without the flow's ``DONT_USE_CELLS``, as
revision A's ECO rounds do. So, as in revision A (run R15), the swap stage
(``flow/dont_use_swap.tcl``) then gives any cell on a master that the flow does not use the allowed
master of the same width, pins and Liberty functions, routes its nets afresh and runs the router's
rounds up to ``ECO_ROUTE_END_ITERATION``. It writes ``eco_6_swap.odb``, and does nothing else when
no cell needs it.

Revision A's sizing in place (``flow/size_in_place.tcl``, ``make size``, ``runs/R16_clock_skew.rst``)
then runs on the swapped revision B and both corners extracted from it: four rounds of setup repair
that only size up, each resized cell kept where it fits in its row or where the cells on one side of
it can shift by at most ``SIZE_ROOM`` um, and the extracted wires read again after each round. It
writes ``eco_7_size.odb``. Revision A's design rule sizing (``flow/drv_in_place.tcl``, ``make drv``,
``runs/R17_design_rule_sizing.rst``) then runs on it and both corners extracted from it: each
driver of a pin over its slew or capacitance limit takes the next drive strength of its cell family
in the same rows and room. It writes ``eco_8_drv.odb``, which the finish reads. Revision B keeps
revision A's clock tree, so the skew and clock pin stages of revision A apply to it unchanged.
Revision A's ``finalroute`` stage, router rounds 0 to 8 in a session of their own, is not a step of
revision B, so revision B's routing ends with the six router rounds of its design rule sizing.

The legalizer moves only the new and resized cells. ``remove_fillers`` does not take out the fill
cells of a database read from disk, so the script destroys those within 20 um of each changed cell
and places fill again in the gaps afterwards.

Routing
~~~~~~~

The global router is not told of a moved pin or a destroyed wire, so the script disconnects each
soft-symbol port and connects it again, which marks the net for the incremental route. The
incremental route sees only the changed nets, so its guides ignore the congestion of the others,
and the detailed router then routes them around the existing wires. The detailed router keeps every
other wire, but each round after the first works on all of revision A's markers as well. The rounds
stop at ``ECO_ROUTE_END_ITERATION``, round 5 as in revision A's ECO. With one round (R8's setting)
revision B of run R12b was left with 10,067 violations, since the net of a pin without an access
point (DRT-1231) was routed afresh.

Sign-off and checks
-------------------

Revision B's sign-off configuration is ``signoff/blencathra_eq_eco.toml``. Its ``[frozen]`` table
starts from revision A's ``6_final.odb`` and keeps the clock tree, the logic, the outline and the
port list. Its paths come from the variables ``reva`` and ``revb``, which you can set with
``signoff run ... -D reva=DIR``.

Its port entries hold ``est_*`` to 6.7 ns and ``sym_*`` to 7.3 ns in the shift and capture modes only.
In the functional mode the locked limits' entries for these ports match first, so sign-off holds them
to 5.3 ns there, which revision B's constraints meet. An early run of this
configuration without ``eco/constraints/blencathra_eq_revb.sdc`` fails ``sdc`` in shift and capture
and passes it in func (run E2), so ``check-port_budgets`` holds the written constraints to them.

.. table:: Checks of revision B

   ==================================  ==============================================================
   Target                              Judges
   ==================================  ==============================================================
   ``check-pin_edges``                 the 40 soft-symbol pins on the north edge above ``u_ws1``, no
                                       other pin there, the north pins on the south edge's layers and
                                       no two pins overlapping
   ``check-eco_count``                 standard cells added, moved or resized against 3% of revision
                                       A's, and the macros, tap cells and supply wiring unchanged
   ``check-port_budgets``              a ``-max`` delay of at least 6.7 ns on every ``est_*`` port and
                                       7.3 ns on every ``sym_*`` port in revision B's written
                                       constraints
   ``check-NAME-revb``                 revision A's checks (``scan_shift``, ``reset_four_state``,
                                       ``core_skew``, ``idle_power``, ``outline``) on revision B's
                                       final files, with the soft symbols expected on the north edge
   ==================================  ==============================================================

The hand-off rules take revision B's final files, its sign-off run in ``REVB_SIGNOFF`` and the
constraint files ``constraints/blencathra_eq.sdc`` and ``eco/constraints/blencathra_eq_revb.sdc``, in
that order, for ``make handoff REVISION=b`` (``doc/integration.rst``).

``make -k checks-revb`` runs them all, and ``make checks-revb-bad`` shows the three new checks
failing on ``tests/cases/sym_pin_east.tcl``, ``tests/cases/eco_shift_cells.tcl`` and revision A's
final constraints. The results are in
``build/checks/revb``.
