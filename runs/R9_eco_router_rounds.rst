Run R9: the post-route ECO with the router stopped after round 2
================================================================

R9 is the third post-route ECO on run R6's routed database, at commit f999846 with ``make eco
NUM_CORES=12``. It tested the cause that run R8's record gave for its setup loss: that the router's
rounds rip up and reroute nets that the ECO never touched. It ran the ECO stage only. Finish and the
sign-off runs were not started, because its own figures on extracted parasitics were worse than R8's.

Cause and change
----------------

The detailed router leaves a routed net alone in rounds 0 to 2 of an incremental run and routes only
the nets without wires, the ones that the ECO stripped. From round 3 on it rips up every net in a
marker's region, and R6's route had left 6,294 markers, most of them in the spine beside ``u_cb1``.
R8 ran rounds 0 to 5. Commit f999846 set ``ECO_ROUTE_END_ITERATION`` to 2, so that every net the
ECO did not strip keeps R6's wires. The same commit gives each register clock pin more than 300 um
from its clock driver a ``clkbuf_16`` beside that driver (``flow/eco_clock.tcl``). In R8 the only
two such pins, ``u_cb0/dout0[0]`` and ``u_est_in/buffer_words[92]``, hang directly on the level-4
net ``clknet_4_11_0_clk_core_regs`` 312 and 461 um from its driver, and they are the two clock pins
over 150 ps of slew at tt.

The ECO's own lines (``5_4_eco.log``, ``5_4_eco_report.log``)::

   ECO clock buffer eco_clkbuf_011538 beside clkbuf_4_11_0_clk_core_regs for u_cb0/dout0\[0\]$_DFF_P_/CLK, which hung 312 um away
   ECO clock buffer eco_clkbuf_111539 beside clkbuf_4_11_0_clk_core_regs for u_est_in/buffer_words\[92\]$_DFFE_PP_/CLK, which hung 461 um away
   ECO cells: 175 added, 179 resized, 0 moved, 0 removed
   ECO nets: 922 stripped for rerouting
   [INFO DRT-0199]   Number of violations = 24222.
   [INFO DRT-0199]   Number of violations = 12327.
   [INFO DRT-0199]   Number of violations = 11088.
   [INFO ANT-0002] Found 1181 net violations.
   ECO figures 5_4_eco_after: setup WNS -6.257 ns TNS -122.819 ns (slow), hold WNS -0.178 ns TNS -0.665 ns (fast), setup endpoints 112, hold endpoints 5, slew pins 135, capacitance pins 14

Result
------

``flow/wire_dump.tcl`` writes each signal net's wire size (entries and shapes) from a database, and
``flow/wire_changes.py`` counts the nets whose wires differ between two dumps. Against R6's
``5_3_fillcell.odb``::

   R8: Nets of the first dump, not stripped, whose wire changed: 4687
   R9: Nets of the first dump, not stripped, whose wire changed: 893

Of R9's 893, 747 are nets that the ECO stripped (922 less the 175 that its new cells made). The
other 146 changed although the ECO did not strip them, against about 3,940 in R8 (4,687 less 746
stripped), so the change held nearly every other wire as intended. Setup did not follow: it came out at -6.257 ns, against R8's -4.402. The worst path
is again ``u_regenerator/operand_new[0]`` to ``acc_q``, now through ``_1616_``, an ``a222oi_1`` whose
net carries 0.155 pF at 7.9 ns of slew. The nets that the ECO strips are routed again in the spine,
where the global route already overflows by 767 tracks, and they come back long: ``cb_dout1[60]``
went from 195 to 2,195 wire entries and ``cb_dout1[61]`` from 250 to 1,785. R8's rounds 3 to 5 make
room for some of them by moving their neighbours, and without those rounds the router stops with
11,088 violations, against R8's 5,336. The router's treatment of untouched nets is therefore not the
cause of the setup loss. The cause is the missing routing room in the spine, the open overflow item.

Stage time at 12 threads: 33 min in all, the detailed route 21 min 48 s (pin access included),
against R8's 64 min.

.. list-table:: R9 against R8, ECO figures on extracted parasitics
   :header-rows: 1

   * - Figure
     - R8 (rounds 0 to 5)
     - R9 (rounds 0 to 2)
   * - Setup at ss (ns)
     - -4.401 on 112 endpoints (TNS -112.7)
     - -6.257 on 112 endpoints (TNS -122.8)
   * - Hold at ff (ns)
     - met
     - -0.178 on 5 endpoints
   * - Pins over the slew limit at ss; over the capacitance limit
     - 157; 14
     - 135; 14
   * - Router violations
     - 5,336
     - 11,088 (met1 shorts 5,235, met2 shorts 2,357)
   * - Nets of R6 whose wires changed, not stripped by the ECO
     - about 3,940 of 4,687
     - 146 of 893
   * - Nets breaking an antenna rule
     - 1,177
     - 1,181

Not done
--------

R9 was not finished to GDS and had no sign-off run. Commit f7bd8a6 returned the router to six
rounds, kept the register clock buffers, and the stage ran again as run R10. This is the third
post-route ECO that repaired to zero on its estimates and missed once routed (R7, R8, R9).

Run R10
-------

R10 ran the ECO stage again at commit f7bd8a6 with ``make eco NUM_CORES=12`` (63 min), with R8's six
router rounds and the two register clock buffers of commit f999846, and then finish. The router's
rounds ended at 24,222, 12,327, 11,088, 7,918, 6,096 and 5,074 violations, and 1,186 nets broke an
antenna rule. The ECO's own figures after the route: setup -6.274 ns at ss (TNS -122.6 ns), hold
-0.180 ns at ff on 5 endpoints (worst ``u_est_in/buffer_tail[1]`` to ``buffer_words[83]``, scan
data pin, capture clock 2.321 ns late), 145 pins over the slew limit and 15 over capacitance. So
R8's -4.402 ns did not come back with six rounds either: small changes to the ECO's inputs move the
reroute in the overflowing spine by about 2 ns of setup either way.

The own checks on R10's final database: scan shift passes (16 chains) and four-state reset passes
(21 outputs), but core skew fails at ss with 1.142 ns (arrivals 4.685 to 5.827 ns) and at tt with
0.758 ns, against 0.6 ns. The two buffered flip-flops now come late. R10 was therefore not kept,
and commit 27705c7 took the register clock buffers out of ``flow/eco_clock.tcl`` again, so that the
committed flow is R8's. R10's sign-off run was stopped before it wrote its figures, and its files
were not kept.

