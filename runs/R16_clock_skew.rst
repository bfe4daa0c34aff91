Runs R16a, R16t, R16, R16e and R16b: core skew, setup and the slew pin at tt on R15's routed database
=====================================================================================================

Run R15, the layout of the mended RTL, missed three figures that release 1.0's layout met or gave:
core skew at ss was 0.838 ns against 0.6, setup at ss -0.794 ns on 116 endpoints against R14q's
-0.510 ns on 92, and one pin missed the slew limit at tt. A new clock tree would mean the clock
tree, routes and ECO rounds again (about five and a half hours on R15's stage times) before
sign-off, so these runs mend the routed database of R15's swap stage (``5_9_swap.odb``) in three new
stages between the swap and the finish: ``make skew``, ``make size`` and ``make clockpins``.
Revision B runs the same sizing after its own swap; run R16b, revision B on R16, was stopped before
its end (below).

Cause
-----

On R15's final database at ss (``make check-core_skew``, and the arrivals by leaf buffer read from
the same database and parasitics):

- The latest flip-flops hang on the root branch at the die's north edge, 5.204 to 5.245 ns, behind
  six leaf buffers of ``clkbuf_4_15_0_clk_core_regs``. That buffer drives 0.40 pF of wire (0.50 pF
  with its pins) to leaves up to 440 um away, at 0.76 ns of slew. ``clkbuf_4_0_0_clk_core_regs``
  does the same to five leaves at the south edge (0.63 ns of slew, flip-flops at 5.090 to
  5.146 ns).
- The root branch alone spans 4.634 to 5.245 ns, 0.611 ns. The gated branches span 4.408 to
  5.014 ns (eq), 4.527 to 5.000 (out), 4.511 to 4.886 (rgn) and 4.430 to 4.807 (slv).
- The pin at tt, ``u_smp_in/cb_din0[28]$_DFFE_PP_/SCD``, is the only load of ``net7925``: the port
  buffer of ``scan_in[12]`` (``input7926``, a ``buf_4`` at the south edge) drives it over 1,096 um
  of wire, 433 fF.
- The worst setup path, ``u_regenerator/operand_new[0]`` to ``acc_i[1]``, runs through two
  ``buf_1`` in ``g_product[0].u_product`` that drive 9 and 10 loads at 1.07 and 1.16 ns of slew, and
  through ``xnor2_1``, ``xor2_1`` and ``xnor3_1`` cells at 0.7 to 1.0 ns of slew.

Run R16a: the slow root buffers shared (stopped)
------------------------------------------------

A first version of ``flow/clock_skew.tcl`` gave each clock buffer with more than 0.5 ns of output
slew at ss a new ``clkbuf_16`` on the same input net, which took its loads farther than 200 um
away. It split seven buffers. With every other cell locked, the legalizer put the new buffers up to
523 um from their aims, and with the logic cells within 15 um free to shift, still up to 523 um.
Routed afresh through the spine, the new 1 mm clock nets came out slow: on the run's own
extraction, the six north leaves of ``clkbuf_4_15_0`` saw 1.06 ns of slew and their flip-flops came
at 5.556 to 5.614 ns, against 5.204 to 5.245 before. The net of the new buffer held 1,167 wire
entries against 862 for the same leaves on the old net. The second step would have put 1,154 delay
cells ahead of the leaves to follow, and was stopped. Nothing of R16a stands in the layout: from it
the stage reroutes no long clock net.

Run R16t: sizing in place, first version (probe)
------------------------------------------------

A first version of ``flow/size_in_place.tcl`` on R15's swapped database kept a larger master only
where it fitted in the free sites of its row, and timed on the resizer's estimates. It reported no
violation after two rounds, resized 13 cells, and gave -0.866 ns on 110 endpoints once routed and
extracted: the cells of the worst path had no free site beside them and kept their masters, while
the estimates of the nets around the cells it gave back their masters hid them. The stage now
shifts the cells on one side of a resized cell in its row by at most 5 um (``SIZE_ROOM``), and reads
the extracted wires again after each round. Its database was not used further.

Run R16: make skew and make size on R15
---------------------------------------

``make skew`` (``flow/clock_skew.tcl``, 26 min at 12 threads), on ``5_9_swap.odb`` and its extracted
wires, with arrivals taken without the derates of the constraints as the core skew check takes them:

- Five single-load nets longer than 600 um with more than 1.5 ns of slew at ss got a ``buf_4``
  half way, ``net7925`` of the pin at tt among them.
- The window was set 0.57 ns below the latest flip-flop (4.838 to 5.408 ns on the stage's own
  extraction, whose figures run about 3% above those of the finish stage's extraction). Each clock
  gate got a delay cell ahead of its clock input, chosen among five by the shift that it gave on
  estimates: ``clkbuf_4`` ahead of the eq and out gates (0.211 and 0.207 ns), ``clkdlybuf4s18_2``
  ahead of the rgn gate (0.321 ns) and ``clkdlybuf4s15_2`` ahead of the slv gate (0.344 ns).
- 51 leaf buffers still below the window got a ``clkbuf_8`` after them: 15 of the eq branch and 36
  of the root branch.
- Hold repair at ff with a 0.03 ns margin put in 11 buffers.
- The 71 new cells were legalized with the logic cells within 15 um free to shift: the farthest new
  cell landed 37.68 um from its aim (the delay cell of the eq gate), 307 cells shifted, and 919 nets
  were routed afresh. The router's six rounds ended at 3,962 violations (swap stage: 3,212).
- On its own extraction: setup -0.798 ns on 167 endpoints (TNS -35.64 ns), hold met, 97 slew and 11
  capacitance pins at ss; the flip-flops of the core clock from 4.841 to 5.438 ns.

``make size`` (``flow/size_in_place.tcl``, 28 min at 12 threads), on the skew stage's database and
extracted wires: four rounds of ``repair_timing -setup`` with sizing up as its only move, the
extracted wires read again after each round.

.. table:: Sizing rounds of run R16, timed on the extracted wires

   =====  =====================================  ==========  ==========================
   Round  Kept larger (with neighbours shifted)  Given back  Setup at ss
   =====  =====================================  ==========  ==========================
   1      48 (34)                                19          -0.619 ns on 103 endpoints
   2      44 (11)                                5           -0.421 ns on 35 endpoints
   3      10 (2)                                 6           -0.426 ns on 30 endpoints
   4      12 (2)                                 3           -0.426 ns on 19 endpoints
   =====  =====================================  ==========  ==========================

103 cells were resized (52 of them in ``g_product`` and ``u_tree_i`` of the regenerator), 110
shifted aside and 33 refused for want of room. A last legalization moved 2 of the 211 resized and
shifted cells by at most 2.76 um. 558 nets were routed afresh, and the router's six rounds ended at
4,303 violations. On its own extraction: setup -0.430 ns on 19 endpoints (TNS -1.71 ns), hold met,
96 slew and 10 capacitance pins at ss.

The finish stage then ran ORFS's ``do-finish`` and ``do-gds`` (6 min). Its ``finish`` target, which
the Makefile called before, began the synthesis again, because every source of a fresh checkout is
newer than the kept build; the synthesis was stopped before it wrote a netlist.

A whole sign-off run on that first finish (-j 6, stopped before its last checks, not recorded) gave
setup -0.430 ns on 19 endpoints, no electrical pin over its limits at tt, and one new failure: the
``clocks`` check found 171 ps of clock slew at tt on ``g_lane[0].u_lane/sum_i[8]$_DFF_P_/CLK``,
against 150. The skew stage had put a ``clkbuf_8`` after ``clkbuf_5_27__f_clk_eq``, which drove that
flip-flop 270 um away and three leaf buffers as well, and the new buffer took them all.
``make clockpins`` (``flow/clock_pins.tcl``, 24 min) then moved every register clock pin more than
250 um from the driver of a clock net that also feeds clock buffers to the nearest leaf net of its
branch: that one pin, to ``clknet_leaf_144_clk_eq``, 48 um from its driver. Hold repair put in 2
buffers, 6 nets were routed afresh, and the router's rounds ended at 3,621 violations. On its own
extraction: setup -0.432 ns on 21 endpoints (TNS -1.94 ns), hold met, 96 slew and 10 capacitance
pins at ss. The finish ran again (6 min).

.. table:: Core skew of run R16 (make check-core_skew on the final database)

   ==============  ================  ================  ===================
   Corner          Earliest (ns)     Latest (ns)       Spread (ns)
   ==============  ================  ================  ===================
   ss_100C_1v60    4.738             5.262             0.524 (R15: 0.838)
   tt_025C_1v80    2.699             3.047             0.348 (R15: 0.530)
   ff_n40C_1v95    1.843             2.108             0.266 (R15: 0.385)
   ==============  ================  ================  ===================

Sign-off of run R16
-------------------

The whole run of ``signoff/blencathra_eq.toml`` (-j 6, ``--record``) on the final database gave
SIGNOFF FAIL with 24 checks passing, ``clocks`` and ``faults`` (6 of 6) among them. ``electrical``
failed only because nothing failed any more under the row for slew at tt, and the check asks for
such a row to be removed; the row is gone from ``signoff/pending``. Routing, antenna, drc, lvs and
slack are open under their rows.

.. table:: Sign-off figures of runs R16 and R15 (revision A)

   ==========================  ==================================  ==================================
   Item                        R16                                 R15
   ==========================  ==================================  ==================================
   Setup at ss (func)          -0.432 ns on 21 of 26,109           -0.794 ns on 116 endpoints
                               endpoints, TNS -1.94 ns             TNS -25.24 ns
   Hold                        met everywhere, worst 0.031 ns      met everywhere, worst 0.101 ns
   Slew at ss                  96 pins                             91 pins
   Capacitance at ss           10 pins                             12 pins
   Slew at tt                  none                                one pin (1.736 ns)
   Clock slew at tt            within 150 ps                       within 150 ps
   Router findings             3,443                               3,040
   DRC                         942 errors in 8 rules               792 errors in 9 rules
   LVS                         120 shorts, the SRAM-edge wire      104 shorts, the SRAM-edge wire
   Antennas                    1,219 nets                          1,215 nets
   Power, IR drop              182.4 mW, 0.50%                     182.0 mW, 0.50%
   ==========================  ==================================  ==================================

The worst path is the same as R15's, ``u_regenerator/operand_new[0]`` to ``acc_i[1]``: the sizing
gave ``_0854_`` a delay-buffer master of higher drive (its output slew went from 1.16 to 0.54 ns),
but left ``_0853_``, a ``buf_1`` driving nine loads at 1.03 ns, as it was. The next endpoints miss
by 0.234 and 0.173 ns. The rerouted nets of the three stages raised every routing figure.

Run R16e repeated ``signoff run --only electrical,slack`` (-j 4) with the updated rows: both OPEN.
The project's own checks on R16 (``make -k checks``) are in ``runs/runs.rst``.

Run R16b: revision B on R16 (stopped)
-------------------------------------

``make signoff-revb`` started on R16's final database. Its pins and port path repair resized one
cell (``sym_ready`` from -0.262 to +0.095 ns on estimates) and its route ended; its repair on its own
wires added 142 cells, resized 15 and moved 72, and reported -0.823 ns on 50 endpoints after its
legalization. It was stopped in that repair's router rounds, because
the rest (swap, sizing, finish and sign-off, about 1 h 40 min) would not have ended in the session.
Revision B's figures in the documents remain those of R15b, on R15. The sizing step of
``eco/revb.mk`` (``eco_7_size.odb``) has not yet run on revision B.
