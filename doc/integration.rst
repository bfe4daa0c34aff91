Blencathra-EQ integration
=========================

``blencathra_eq`` is one flat sky130hd hard block of 2,290.34 x 2,023.68 um with nine SRAM macros
inside. Its signals are routed on met1 to met4, and its own power grid ends in met5 straps that run
the full width of the die. You place it as a block, reach its signal pins at the die edge and join
its supply at the west and east ends of the met5 straps. Every data port is registered at the pin
(``interface.rst``), so the block's timing at its boundary is that of its port flops and its clock
tree.

Two revisions are delivered, because the modem's next floorplan is still awaiting approval.

.. table:: Revisions

   ========  ===========================================================  ===================================
   Revision  Change                                                       State
   ========  ===========================================================  ===================================
   A         the block as the frozen flow builds it, with soft symbols    views built on run R4's final
             east and budgets of 5.3 ns on ``est_*`` and ``sym_*``        database (run H1)
   B         ECO on the routed database: soft-symbol bus on the north     planned, no database yet
             edge, budgets of 6.7 ns on ``est_*`` and 7.3 ns on
             ``sym_*``, clock tree frozen
   ========  ===========================================================  ===================================

The block is not signed off. Read the section on sign-off before you take any figure below as final.

Views
-----

``make handoff REVISION=a`` writes the views of revision A to ``build/handoff/a``, and
``REVISION=b`` those of revision B to ``build/handoff/b``. At the end, ``flow/check_handoff.py``
checks that every view is there and not empty, that the LEF and each model have a pin for every port
and VDD and VSS on met5, and that no model was written with a driving cell. It fails on a missing or
faulty view, as ``make check-handoff-bad`` shows on the bad views of ``tests/cases/handoff_bad``.

.. table:: Views of a revision

   ==============================  ============================================================================
   File                            Contents
   ==============================  ============================================================================
   ``blencathra_eq.gds``           copy of the final GDS, with the SRAMs and the metal fill
   ``blencathra_eq.lef``           abstract from ``write_abstract_lef -bloat_occupied_layers``, with every
                                   signal pin, VDD and VSS as supply pins on met5, and an obstruction over the
                                   whole block on every layer from the wells to met5
   ``blencathra_eq.v``             netlist without supply pins, from ``write_verilog``
   ``blencathra_eq.pg.v``          netlist with VDD and VSS, from ``write_verilog -include_pwr_gnd``
   ``blencathra_eq_CORNER.lib``    timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, from
                                   ``write_timing_model`` in the functional mode
   ``blencathra_eq_CORNER.spef``   parasitics of the whole-block sign-off run at that corner
   ``blencathra_eq_MODE.sdc``      constraints of the modes func, shift and capture, as the timer reads them
   ``pins.txt``                    pins by edge and layer, from ``make handoff-pins``
   ==============================  ============================================================================

Both netlists leave out the fill, decap and tap cells, which have no signal pin, as the flow's
``6_final.v`` does. The check fails if the written netlist differs from the one the flow gave
the revision. The folder ``liberty/`` holds the constraints from which each timing model was written,
and ``logs/`` the tool logs.

Inputs of a revision
~~~~~~~~~~~~~~~~~~~~

The rules take each revision's files from make variables, so that revision B can be given its
ECO's files. Revision A defaults to the flow's results and to the sign-off run of ``make signoff``.

.. table:: Inputs, with revision A's defaults

   ======================  ===================================================  ====================================
   Variable                Meaning                                              Revision A
   ======================  ===================================================  ====================================
   ``HANDOFF_ODB_R``       final database                                       ``$(RESULTS)/6_final.odb``
   ``HANDOFF_GDS_R``       final GDS                                            ``$(RESULTS)/6_final.gds``
   ``HANDOFF_NETLIST_R``   final netlist                                        ``$(RESULTS)/6_final.v``
   ``HANDOFF_SDC_R``       constraints read after the mode's own file in        ``constraints/blencathra_eq.sdc``
                           ``constraints/``
   ``HANDOFF_SIGNOFF_R``   whole sign-off run on that database                  ``build/signoff/whole``
   ======================  ===================================================  ====================================

The parasitics are taken only from a sign-off run whose ``layout/final.odb`` equals the revision's
database. Revision A's views of run H1 were built from copies of run R4's files::

   make handoff NUM_CORES=1 HANDOFF_ODB_a=build/r4/flow/6_final.odb HANDOFF_GDS_a=build/r4/flow/6_final.gds \
     HANDOFF_NETLIST_a=build/r4/flow/6_final.v HANDOFF_SIGNOFF_a=build/r4/signoff/whole_R4

Revision B names ``constraints/blencathra_eq.sdc`` and then its ECO's budget file in
``HANDOFF_SDC_b``, whose ``-max`` delays replace those of revision A. The budgets do not enter the
timing models, so revision B's models differ from revision A's only where the ECO changes the
layout (run H1).

Pins
----

The pins of revision A, read from run R4's final database by ``flow/pin_edges.tcl`` (``make
handoff-pins``, run H1). A position is the centre of a pin along its edge, from the die's lower-left
corner. Signal pins on the west and east edges are on met3, and those on the south edge on met2.

.. table:: Pins of revision A (run R4)

   ==============================================  =====  =====  =====  ===================
   Pins                                            Edge   Layer  Count  Position (um)
   ==============================================  =====  =====  =====  ===================
   ``clk_smp``                                     west   met3   1      1,036.66
   ``smp_data[31:0]``                              west   met3   32     1,037.34 to 1,061.14
   ``smp_frame``, ``rst_smp_n``, ``smp_slot``,     west   met3   4      1,046.86 to 1,058.42
   ``smp_valid``
   ``est_data[31:0]``                              west   met3   32     1,953.98 to 2,004.98
   ``est_valid``, ``est_ready``, ``est_last``      west   met3   3      1,970.30 to 1,982.54
   ``sym_data[31:0]``                              east   met3   32     1,947.18 to 2,007.02
   ``sym_code[3:0]``                               east   met3   4      1,981.18 to 2,005.66
   ``sym_stream``, ``sym_valid``, ``sym_ready``,   east   met3   4      1,967.58 to 1,990.02
   ``sym_last``
   ``scan_in[15:0]``                               south  met2   16     697.59 to 984.63
   ``clk_core``, ``scan_en``                       south  met2   2      701.27, 702.65
   ``rst_core_n``, ``test_mode``                   south  met2   2      823.17, 827.31
   ``clk_reg``                                     south  met2   1      980.95
   ``reg_wdata[31:0]``                             south  met2   32     991.53 to 1,154.83
   ``reg_rdata[31:0]``                             south  met2   32     992.45 to 1,158.97
   ``reg_ack``, ``reg_req``, ``rst_reg_n``,        south  met2   4      1,055.93 to 1,067.43
   ``reg_we``
   ``reg_addr[7:0]``                               south  met2   8      1,057.31 to 1,078.01
   ``scan_out[15:0]``                              south  met2   16     1,141.03 to 1,149.31
   VDD                                             west   met5   20     86.32 to 1,986.32
   VDD                                             east   met5   20     86.32 to 1,986.32
   VSS                                             west   met5   20     36.32 to 1,936.32
   VSS                                             east   met5   20     36.32 to 1,936.32
   ==============================================  =====  =====  =====  ===================

Revision B moves only the soft-symbol bus. Its 40 pins (``sym_data``, ``sym_code``, ``sym_stream``,
``sym_valid``, ``sym_ready`` and ``sym_last``) go to the north edge on met2, above ``u_ws1``
between x = 1,592.98 and 2,276.08 um, next to the soft-symbol FIFO in the rows above that macro.
Every other pin stays where revision A has it. These places are planned and will be replaced by the
positions read from revision B's database once it exists.

Clocks
------

The three clocks are asynchronous to each other, and each has its own tree inside the block.

.. table:: Clocks

   ==========  ===========================  ==============  =========================================
   Port        Function                     Func period     Test modes (shift, capture)
   ==========  ===========================  ==============  =========================================
   clk_core    core, 75 MHz                 13.333 ns       40 ns
   clk_smp     samples, 30.72 MHz           32.552 ns       40 ns
   clk_reg     register port, 25 MHz        40 ns           40 ns
   ==========  ===========================  ==============  =========================================

The insertion delay below is measured from the clock pin to the clock pins of the block's flip-flops
(SRAMs left out), on run R4's database with sign-off's parasitics, in one OpenROAD session for each
corner (run H1). Each figure is the mean over the flip-flops, with the earliest and latest in
brackets. The rows marked "none" take a sharp edge at the pin, as the timing models do. The rows
marked buf_4 put ``sky130_fd_sc_hd__buf_4``, the driver that sign-off assumes, at the pin. Those
means equal the clock arrivals that R4's sign-off run reports.

.. table:: Insertion delay in ns (run H1 on run R4)

   ========  =======  ======  ======================  ======================  ======================
   Clock     Flops    Driver  ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
   ========  =======  ======  ======================  ======================  ======================
   clk_core  12,065   none    5.252 (4.999 to 6.154)  2.898 (2.755 to 3.477)  1.902 (1.782 to 2.306)
   clk_core  12,065   buf_4   6.742 (6.488 to 7.658)  3.639 (3.495 to 4.224)  2.344 (2.223 to 2.749)
   clk_smp   326      none    1.074 (1.058 to 1.093)  0.615 (0.606 to 0.627)  0.415 (0.409 to 0.423)
   clk_smp   326      buf_4   2.024 (2.007 to 2.042)  1.124 (1.115 to 1.136)  0.723 (0.718 to 0.732)
   clk_reg   259      none    1.184 (1.160 to 1.198)  0.683 (0.669 to 0.691)  0.459 (0.449 to 0.464)
   clk_reg   259      buf_4   2.917 (2.894 to 2.931)  1.547 (1.533 to 1.554)  0.976 (0.967 to 0.981)
   ========  =======  ======  ======================  ======================  ======================

Note that the clock pins are heavily loaded (0.317 pF on clk_core, 0.199 pF on clk_smp and 0.383 pF
on clk_reg in the tt model), because each pin drives a wire of about 1 mm to its root buffer near
the die centre (``clkbuf_0_clk_core`` at 920.00, 1,044.48 um, for example). A weak driver therefore
adds much more than its own delay, up to 1.7 ns at ss with a buf_4. Drive each clock pin with a
strong buffer placed close to it.

Run R6 rebuilt the tree without the SRAM clock pins. On its final layout with the flow's extracted
parasitics, the core flip-flops' clock arrives at 5.649 to 6.282 ns at ss, 3.159 to 3.544 ns at tt
and 2.129 to 2.413 ns at ff (``make check-core_skew``). The
views of R6 were not written in this release, so the table above is R4's. Take the
insertion delay from the timing models of the release you integrate (``min_clock_tree_path`` and
``max_clock_tree_path`` on each clock pin), and balance the top's clock to it. The port budgets in
the constraints count from the mean arrival at the block's flip-flops (``-reference_pin`` on a
flip-flop near the mean), not from the pin. A chip clock that reaches the logic next to the block at
about the block's mean insertion delay leaves that logic the whole budget.

.. table:: Port budgets of the functional mode, each way

   ===================  ==============  ============  ============
   Ports                Clock           Revision A    Revision B
   ===================  ==============  ============  ============
   ``smp_*``            clk_smp         14.6 ns       14.6 ns
   ``est_*``            clk_core        5.3 ns        6.7 ns
   ``sym_*``            clk_core        5.3 ns        7.3 ns
   ``reg_*``            clk_reg         20.0 ns       20.0 ns
   ``scan_*``           own chain's     25% of the    25% of the
                                        period        period
   ===================  ==============  ============  ============

Resets
------

``rst_core_n``, ``rst_smp_n`` and ``rst_reg_n`` are active low. Each is asserted asynchronously and
released through ``reset_sync`` in every domain that watches it, so you can assert and release them
at any time. The constraints bound each reset to one core period of the mode (13.333 ns in
``func``) from its pin, without clock latency, and give it no hold check. A port may take a transfer in the first cycle after its
domain's reset is released (``interface.rst``, Resets). In the test modes the synchronizers are
bypassed and the tester drives the resets directly, so they are timed from their own clock there.

Supply
------

VDD and VSS enter only at the ends of the block's met5 straps. The straps are 3.2 um wide and
alternate every 50 um (VDD centred at y = 86.32 + 100 n um, VSS at y = 36.32 + 100 n um, n = 0 to
19), and each ends in a 5 um pin at the west and at the east die edge. You join every strap end from
the chip grid on met5, on both edges. The SRAMs' ``vccd1`` and ``vssd1`` are tied to VDD and VSS
inside the block.

Sign-off analysed the grid with a feed point at each strap end (``signoff/power_sources.toml``). At
181.9 mW, run R4's sign-off run found a static drop of 0.50% on VDD (9.0 mV) and 0.47% on VSS
(8.5 mV). This level therefore uses about half a point of the 3% allowed per rail, and the chip grid
and package must keep their own drop to the strap ends within the remaining 2.5%.

Timing views
------------

The timing models hold the functional mode only. Each is written in an OpenROAD session of its own
with only its corner's Liberty and parasitics loaded, because with several corners loaded the fast
view takes the slow corner's clock-to-output. The constraints they are written from are those of
``func`` without ``set_driving_cell``, because ``write_timing_model`` would count the boundary
driver into every arc from an input, and the top adds its own driver. Read the following before you
time the chip with them.

- The SRAMs have only a typical Liberty, which every corner uses with a derate of 10% on their cells
  (5% elsewhere). Every figure that rests on an SRAM path at ss or ff, including the block's own
  setup and hold in the sign-off run, is therefore an estimate. No arc of the views passes through an
  SRAM, since the ports are registered at the pin.
- The models carry the boundary only. The block's own paths are not in them, and those miss setup on
  run R4 (see below).
- Setup and hold at the inputs are scalars, taken with a sharp edge at the pin. Clock-to-output
  tables follow the output load only.
- The hold requirements at the ``clk_core`` inputs are large and positive, and their setup
  requirements negative, because the flip-flops are clocked an insertion delay after the pin (table
  below). A chip clock that reaches the block's pin well ahead of the logic that drives it breaks
  hold at the block.
- In ``func``, ``test_mode`` and ``scan_en`` are held at 0, so these two inputs and ``scan_out``,
  which is then held low, have no arcs.
- VDD and VSS appear in the models as inputs without capacitance, because the writer has no supply
  pins. Leave them out of timing.
- The abstract has no antenna values on its pins, so a net of the chip that reaches a block input can
  break the antenna rule while the chip's own check passes. Check the merged GDS, or add a diode at
  each input.
- The SPEF files come from sign-off's extraction with the PDK's max rules at ss, nominal at tt and
  min at ff. They name their hierarchy divider as ``|``. Tools that ignore the header must be told
  (``sta::set_path_divider |`` around ``read_spef`` in OpenSTA).
- The constraints are in ns and pF, the units of the kit's Liberty. The ``-reference_pin`` of each
  port budget in the mode constraints is the flip-flop nearest the mean arrival at tt. Sign-off
  picks its own at ss and ff, so its port budgets there may count from another flip-flop near the
  mean.

The largest setup and hold requirements and clock-to-output delays of the models, with outputs
loaded by 8.95 fF (the table entry nearest sign-off's 10 fF), are these. They are relative to the
clock pin, with a sharp edge there.

.. table:: Boundary arcs of the models in ns (run H1 on run R4)

   ===========================  ===============  =======  =======  =======
   Ports                        Arc              ss       tt       ff
   ===========================  ===============  =======  =======  =======
   ``est_*`` inputs             setup            -3.333   -2.053   -1.403
   ``est_*`` inputs             hold             4.006    2.341    1.549
   ``sym_ready``                setup            1.231    0.357    0.038
   ``sym_ready``                hold             3.188    1.820    1.272
   ``smp_*`` inputs             setup            2.186    1.045    0.586
   ``smp_*`` inputs             hold             0.598    0.373    0.264
   ``reg_*`` inputs             setup            1.957    0.867    0.491
   ``reg_*`` inputs             hold             0.690    0.430    0.299
   ``scan_in``                  setup            0.784    0.313    0.149
   ``scan_in``                  hold             4.614    2.610    1.754
   ``est_ready``                clock to output  7.142    3.896    2.577
   ``sym_*`` outputs            clock to output  7.237    3.883    2.511
   ``reg_*`` outputs            clock to output  4.379    2.284    1.437
   ===========================  ===============  =======  =======  =======

Scan and test modes
-------------------

Every flip-flop is a scan flip-flop. Scan stitches 16 chains by location after global placement
(``flow/scan_stitch.tcl``). Chains 0 to 13 run on clk_core, chain 14 on clk_smp and chain 15 on
clk_reg. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, never crosses a clock domain and
never ends on a synchronizer's first stage. The SRAMs are not tested by scan.

.. table:: Scan chains of run R4 (``scan_chains.txt`` of its flow)

   ==========  ========  ==========
   Chains      Clock     Flip-flops
   ==========  ========  ==========
   0 to 13     clk_core  861 or 862
   14          clk_smp   326
   15          clk_reg   259
   ==========  ========  ==========

On run R4's final netlist every chain shifts its ``scan_in`` through to its ``scan_out``
(``make check-scan_shift``, run R4).

.. table:: Modes

   ========  =============  ===========  ==================================================
   Mode      ``test_mode``  ``scan_en``  Behaviour
   ========  =============  ===========  ==================================================
   func      0              0            mission mode, ``scan_out`` held low
   shift     1              1            scan path selected, clock gates forced on
   capture   1              0            functional path captured into the chains
   ========  =============  ===========  ==================================================

In both test modes all three clocks run at 25 MHz, the reset synchronizers pass the reset pins
straight through, and the tester drives each scan port a quarter of its clock's period ahead of the
edge. ``blencathra_eq_shift.sdc`` and ``blencathra_eq_capture.sdc`` hold these modes. No timing
model is written for them, so time test mode at the chip with the netlist and the parasitics. Hold
``test_mode`` and ``scan_en`` low in operation.

Sign-off
--------

The block is not signed off. Run R4's whole sign-off run ended SIGNOFF FAIL, with 22 checks passing
and the clock slew check failing, and the project's own core skew check fails on it as well. The
classes below are open in ``signoff/pending`` and carry R4's figures there. Revision B has no
sign-off run yet.

.. table:: Open on run R4

   ==============  ====================================================================================
   Class           Run R4
   ==============  ====================================================================================
   routing         3,108 errors of the router's rules on the extracted wires and 677 shorts, after
                   six rounds of the detailed router
   antenna         1,198 nets over their ratio
   drc             995 errors in 11 rules, mostly metal spacing left by the unfinished route
   lvs             195 shorts left by the unfinished route
   slack           setup -2.355 ns at ss on 752 endpoints, hold -0.063 ns at ff on 9 endpoints
   electrical      7,579 pins over the 1.5 ns slew limit at ss, 803 over their capacitance limit
   clocks          clock slew 321 ps at tt (limit 150) at four pins below ``u_taps``
   core_skew       1.142 ns at ss and 0.750 ns at tt (limit 0.6), the project's own check
   ==============  ====================================================================================

On the same run the benches, equivalence, the crossings, placement, the grid, the static drop,
power, the constraints and the port register skew (0.308 ns at ss) pass. The routed database still
needs more detailed routing, antenna repair and an ECO for setup, so every view of revision A will be
written again from the next pass.
