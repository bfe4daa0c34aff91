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
   A         the block as the frozen flow builds it, with soft symbols    views built on run R17's final
             east and budgets of 5.3 ns on ``est_*`` and ``sym_*``        database by ``make handoff``
   B         ECO on the routed database: soft-symbol bus on the north     built by ``make revb`` on run R17's
             edge, budgets of 6.7 ns on ``est_*`` and 7.3 ns on           final database (run R17b); views by
             ``sym_*``, clock tree frozen                                 ``make handoff REVISION=b``
   ========  ===========================================================  ===================================

The block is not signed off. Read the section on sign-off before you take any figure below as final.
The figures and views of revision A below are those of run R17, the layout of the RTL with six
faults of release 1.0 mended (``runs/R15_design_faults.rst``) as run R15 built it, the skew, size
and clock pin stages mended it (``runs/R16_clock_skew.rst``) and the drv and finalroute stages
mended it again (``runs/R17_design_rule_sizing.rst``). Those of revision B are of run R17b, made on
R17's final database with R17's clock tree. The mends keep the port list, the outline, the grid and the pin placement
script of release 1.0 (runs R14q and R14b).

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
database. Revision A's views of run R17 were built with these defaults by ``make handoff
REVISION=a NUM_CORES=2 -j 3`` (run H9), and ``flow/check_handoff.py`` passed on them;
revision B's, on run R17b (run H10), passed too. Those of runs R14q and R14b (run H6) took 6 min 44 s and
5 min 56 s. Those of runs R13q and R13b (run H5)
took about 6 min each. Those of run R8 took 12 min 35 s on the machine before (run H3), and revision B's 15 min 12 s, which
passed too. Run H1 built the first views from copies of run R4's files, and run H2
those of run R7.

Revision B names ``constraints/blencathra_eq.sdc`` and then its ECO's budget file in
``HANDOFF_SDC_b``, whose ``-max`` delays replace those of revision A. The budgets do not enter the
timing models, so revision B's models differ from revision A's only where the ECO changes the
layout (runs H1 and H3).

Pins
----

The pins of revision A, read from run R8's final database by ``flow/pin_edges.tcl`` (``make
handoff-pins REVISION=a``, which writes ``pins.txt``). A position is the centre of a pin along its
edge, from the die's lower-left corner. Signal pins on the west and east edges are on met3, and those
on the south edge on met2.

.. table:: Pins of revision A (runs R7 and R8)

   ==============================================  =====  =====  =====  ===================
   Pins                                            Edge   Layer  Count  Position (um)
   ==============================================  =====  =====  =====  ===================
   ``clk_smp``                                     west   met3   1      1,036.66
   ``smp_data[31:0]``                              west   met3   32     1,037.34 to 1,061.14
   ``smp_frame``, ``rst_smp_n``, ``smp_slot``,     west   met3   4      1,046.86 to 1,058.42
   ``smp_valid``
   ``est_data[31:0]``                              west   met3   32     1,953.98 to 2,004.98
   ``est_valid``, ``est_ready``, ``est_last``      west   met3   3      1,962.82 to 1,985.26
   ``sym_data[31:0]``                              east   met3   32     1,947.18 to 2,006.34
   ``sym_code[3:0]``                               east   met3   4      1,977.10 to 2,007.02
   ``sym_valid``, ``sym_ready``, ``sym_stream``,   east   met3   4      1,967.58 to 1,989.34
   ``sym_last``
   ``scan_in[15:0]``                               south  met2   16     697.59 to 980.49
   ``clk_core``, ``scan_en``                       south  met2   2      701.27, 703.11
   ``rst_core_n``, ``test_mode``                   south  met2   2      881.59, 882.05
   ``clk_reg``, ``rst_reg_n``                      south  met2   2      976.81, 986.01
   ``reg_rdata[31:0]``                             south  met2   32     984.63 to 1,164.49
   ``reg_wdata[31:0]``                             south  met2   32     987.39 to 1,160.81
   ``reg_ack``, ``reg_req``, ``reg_we``            south  met2   3      1,057.31 to 1,075.71
   ``reg_addr[7:0]``                               south  met2   8      1,066.97 to 1,078.47
   ``scan_out[15:0]``                              south  met2   16     1,141.03 to 1,148.85
   VDD                                             west   met5   20     86.32 to 1,986.32
   VDD                                             east   met5   20     86.32 to 1,986.32
   VSS                                             west   met5   20     36.32 to 1,936.32
   VSS                                             east   met5   20     36.32 to 1,936.32
   ==============================================  =====  =====  =====  ===================

Revision B moves only the soft-symbol bus. Its 40 pins go to the north edge on met2, above ``u_ws1``
and next to the soft-symbol FIFO in the rows above that macro, as read from revision B's final
database of run R8 (``make handoff-pins REVISION=b``), as on run R7. Every other pin stays where revision A has it.

.. table:: Pins of revision B that differ from revision A (runs R7 and R8)

   ==============================================  =====  =====  =====  ===================
   Pins                                            Edge   Layer  Count  Position (um)
   ==============================================  =====  =====  =====  ===================
   ``sym_data[31:0]``                              north  met2   32     2,183.85 to 2,269.41
   ``sym_code[3:0]``                               north  met2   4      2,196.73 to 2,242.73
   ``sym_last``, ``sym_stream``, ``sym_ready``,    north  met2   4      2,224.33 to 2,256.07
   ``sym_valid``
   ==============================================  =====  =====  =====  ===================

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
(SRAMs left out), on run R17's final database with sign-off's parasitics, in one OpenROAD session
for each corner (``make handoff REVISION=a``, run H9). Each figure is the mean over the flip-flops, with the
earliest and latest in brackets. The rows marked "none" take a sharp edge at the pin, as the timing
models do. The rows marked buf_4 put ``sky130_fd_sc_hd__buf_4``, the driver that sign-off assumes,
at the pin.

.. table:: Insertion delay in ns (revision A, run R17)

   ========  =======  ======  ======================  ======================  ======================
   Clock     Flops    Driver  ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
   ========  =======  ======  ======================  ======================  ======================
   clk_core  12,119   none    4.983 (4.740 to 5.333)  2.742 (2.614 to 2.971)  1.792 (1.702 to 1.949)
   clk_core  12,119   buf_4   5.086 (4.843 to 5.436)  2.798 (2.671 to 3.027)  1.828 (1.739 to 1.986)
   clk_smp   326      none    1.544 (1.531 to 1.555)  0.881 (0.872 to 0.888)  0.590 (0.582 to 0.596)
   clk_smp   326      buf_4   1.639 (1.626 to 1.649)  0.932 (0.923 to 0.939)  0.622 (0.615 to 0.629)
   clk_reg   421      none    2.078 (2.030 to 2.105)  1.170 (1.143 to 1.186)  0.770 (0.752 to 0.780)
   clk_reg   421      buf_4   2.176 (2.128 to 2.203)  1.222 (1.195 to 1.238)  0.804 (0.785 to 0.814)
   ========  =======  ======  ======================  ======================  ======================

Each clock pin drives one ``clkbuf_16`` a few rows inside the core beside it, which the post-route
ECO adds (``flow/eco_clock.tcl``), and that buffer drives the wire of about 1 mm to the root buffer
near the die centre. On R4's layout, without it, a ``buf_4`` at the pin added up to 1.7 ns at ss;
on R12b's, R13q's and R14q's it adds about 0.1 ns. The post-route ECO moves the two register clock pins that hung
far from a level-4 tree net, ``u_cb0/dout0[0]`` and ``u_est_in/buffer_words[92]``, to leaf
buffers (``runs/R11_eco_room_clock_pins.rst``). On R8 they were the core clock's earliest flip-flops.
The spread of the core clock at ss in this table is 0.593 ns on sign-off's parasitics, and
``make check-core_skew`` finds 0.524 ns on the flow's own extraction (run R17), within the block's
target of 0.6 ns; at tt it is 0.348 ns and at ff 0.265 ns. On R15 it was 0.838 ns at ss: the skew
stage of R16 put a delay cell ahead of each clock gate and a clock buffer after 51 early leaf
buffers, so the mean insertion delay of ``clk_core`` rose by about 0.26 ns at ss against R15's
views (run H7). The latest flip-flops are in ``u_est_in`` and ``u_taps`` on the ungated root at the
top edge. On release 1.0's layout (R14q) the spread was 0.586 ns. Revision B (R17b) keeps R17's
tree, and ``make check-core_skew`` finds 0.526 ns at ss on it.

Take the insertion delay from the timing models of the release you integrate
(``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin), and balance the top's clock
to it. The port budgets in the constraints count from the mean arrival at the block's flip-flops
(``-reference_pin`` on a flip-flop near the mean), not from the pin. A chip clock that reaches the
logic next to the block at about the block's mean insertion delay leaves that logic the whole budget.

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
``func``) from its pin, without clock latency, and give it no hold check. The sample port takes
beats from the third rising edge of ``clk_smp`` after ``rst_smp_n`` or ``rst_core_n`` is released,
and the other ports may take a transfer in the first cycle after their domain's reset is released
(``interface.rst``, Resets). In the test modes the synchronizers are
bypassed and the tester drives the resets directly, so they are timed from their own clock there.

Supply
------

VDD and VSS enter only at the ends of the block's met5 straps. The straps are 3.2 um wide and
alternate every 50 um (VDD centred at y = 86.32 + 100 n um, VSS at y = 36.32 + 100 n um, n = 0 to
19), and each ends in a 5 um pin at the west and at the east die edge. You join every strap end from
the chip grid on met5, on both edges. The SRAMs' ``vccd1`` and ``vssd1`` are tied to VDD and VSS
inside the block.

Sign-off analysed the grid with a feed point at each strap end (``signoff/power_sources.toml``). At
182.4 mW, run R17's sign-off run found a static drop of 0.50% on VDD (9.01 mV) and 0.46% on VSS
(8.32 mV), as those of R4, R7, R8, R12b, R13q, R14q, R15 and R16 did. This level therefore uses about half a point of the 3% allowed per rail, and the chip grid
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
- The models carry the boundary only. The block's own paths are not in them, and those miss setup
  on run R8 (see below).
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

The largest setup and hold requirements and clock-to-output delays of the models are below. They
are relative to the clock pin, with a sharp edge there, and the outputs are loaded by the table entry
nearest sign-off's 10 fF (6.68 fF at ss, 5.20 fF at tt and 5.70 fF at ff). ``make arcs REVISION=a``
writes the table from a revision's models (``flow/arc_table.py``). The figures here come from the
views of run H9 on run R17.

.. table:: Boundary arcs of revision A's models in ns (run H9 on run R17)

   ===========================  ==========================  ===============  =======  =======  =======
   Ports                        Clock                       Arc              ss       tt       ff
   ===========================  ==========================  ===============  =======  =======  =======
   ``est_*`` inputs             clk_core                    setup            -1.545   -1.129   -0.762
   ``est_*`` inputs             clk_core                    hold             3.488    2.032    1.325
   ``sym_ready``                clk_core                    setup            0.246    -0.136   -0.207
   ``sym_ready``                clk_core                    hold             3.667    2.041    1.403
   ``smp_*`` inputs             clk_smp                     setup            -0.120   -0.139   -0.136
   ``smp_*`` inputs             clk_smp                     hold             0.752    0.437    0.309
   ``reg_*`` inputs             clk_reg                     setup            -0.151   -0.179   -0.155
   ``reg_*`` inputs             clk_reg                     hold             1.157    0.660    0.433
   ``scan_in``                  clk_core, clk_reg, clk_smp  setup            0.614    0.217    0.065
   ``scan_in``                  clk_core, clk_reg, clk_smp  hold             3.737    2.035    1.318
   ``est_ready``                clk_core                    clock to output  6.621    3.587    2.332
   ``sym_*`` outputs            clk_core                    clock to output  6.992    3.748    2.391
   ``reg_*`` outputs            clk_reg                     clock to output  4.406    2.354    1.504
   ===========================  ==========================  ===============  =======  =======  =======

Revision B's models of run H10, on R17b, differ from revision A's of run H9 by at most 14 ps outside
the soft-symbol rows (``reg_*`` inputs setup -0.165 against -0.151 ns at ss); its ECO moved the
soft-symbol pins north, and only their rows differ by more. The ``sym_ready`` setup arc of the model
does not show the miss of run R17b: with revision B's budget of 7.3 ns outside the block,
``sym_ready`` misses by 2.281 ns at sign-off, since its port net is routed around the north-east of
the die (``eco/README.rst``).

.. table:: Soft-symbol arcs of revision B's models in ns (run H10 on run R17b)

   ===========================  ==========================  ===============  =======  =======  =======
   Ports                        Clock                       Arc              ss       tt       ff
   ===========================  ==========================  ===============  =======  =======  =======
   ``sym_ready``                clk_core                    setup            1.220    0.656    0.351
   ``sym_ready``                clk_core                    hold             2.057    1.123    0.874
   ``sym_*`` outputs            clk_core                    clock to output  7.021    3.790    2.480
   ===========================  ==========================  ===============  =======  =======  =======

Scan and test modes
-------------------

Every flip-flop is a scan flip-flop. Scan stitches 16 chains by location after global placement
(``flow/scan_stitch.tcl``). Chains 0 to 13 run on clk_core, chain 14 on clk_smp and chain 15 on
clk_reg. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, never crosses a clock domain and
never ends on a synchronizer's first stage. The SRAMs are not tested by scan.

.. table:: Scan chains of runs R6 to R8 (``scan_chains.txt`` of the flow)

   ==========  ========  ==========
   Chains      Clock     Flip-flops
   ==========  ========  ==========
   0 to 13     clk_core  856 to 868
   14          clk_smp   326
   15          clk_reg   259
   ==========  ========  ==========

On run R17's final netlist and on R17b's, every chain shifts its ``scan_in`` through to
its ``scan_out`` (``make check-scan_shift``). On R16 the check measured a shift delay of 821 to 910
cycles on chains 0 to 13, 326 on chain 14 and 421 on chain 15, one cycle for each flip-flop.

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

The block is not signed off. Run R17's whole sign-off run of revision A ended SIGNOFF OPEN, with 24
checks passing and six classes open under their rows; none failed. The project's own checks all
pass on R17. Revision B's run (R17b) ended SIGNOFF OPEN with 24 checks passing, ``frozen`` among
them, and the same six classes open; its own checks pass too.

.. table:: Open on runs R17 (revision A) and R17b (revision B)

   ==============  ===========================================  ===========================================
   Class           Run R17                                      Run R17b
   ==============  ===========================================  ===========================================
   routing         2,392 findings of the router's rules         2,297 findings (2,515 by the router's own
                   (2,502 by the router's own count), most of   count)
                   them in the spine beside ``u_cb1`` and
                   ``u_cb2``
   antenna         1,217 nets over their ratio                  1,233 nets, ``sym_ready`` among them
   drc             574 errors in 7 rules, mostly metal spacing  589 errors in 8 rules
                   left by the unfinished route
   lvs             84 shorts left by the unfinished route, one  108 shorts, the same wire
                   wire at an SRAM's edge
   slack           setup -0.432 ns at ss on 22 endpoints; hold  setup -2.281 ns at ss on 54 endpoints from
                   met in every mode at every corner            ``sym_ready``; hold met
   electrical      39 slew and 5 capacitance pins at ss in      18 slew and 5 capacitance pins at ss, two
                   each mode, none at tt or ff                  slew pins at tt on soft-symbol port nets
   ==============  ===========================================  ===========================================

On the same run the benches, the faults check, equivalence, gate-level simulation, the crossings,
placement, the grid, the static drop, power, the clocks, the constraints and the exceptions pass.
Revision A's setup misses are inside the regenerator's product trees, not on port paths, so its
boundary arcs above are those of this layout; revision B's worst misses are on ``sym_ready``'s port
path; a later pass will differ in its timing, but not in its pins, supply
or scan chains.
