Runs G1 and G2: global route of the placed block, base and ECO pins
====================================================================

``flow/grt_probe.tcl`` routed the placed database of run P2 (the netlist with ripple adders on a
core with a 925 um spine, no clock tree) globally on met1 to met4, once with the pins as placed (G1)
and once with the 40 ``sym_*`` pins moved to the north edge above ``u_ws1`` (G2). Each run took 47
minutes, most of it on one core. Both ended with heavy overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1128147        780206           69.16%            30 / 19 / 66542

.. list-table::
   :header-rows: 1

   * - Layer
     - G1 overflow
     - G2 overflow
   * - met1
     - 22,310
     - 21,618
   * - met2
     - 32,341
     - 32,233
   * - met3
     - 7,206
     - 7,646
   * - met4
     - 4,685
     - 4,500
   * - Total
     - 66,542
     - 65,997

The report of overflowing GCells stops at 20,000 entries, so the split below is a sample. About 93%
of the listed overflow lies over the SRAMs, on GCells with no track left, since the macros block met1
to met4. The worst band runs the full height along the spine side of the east column, and the next
is the middle of the west column. Among the channels, the one between ``u_cb2`` and ``u_cb1`` is the
worst (802 tracks of horizontal overflow in G1). The spine and the gaps beside and above ``u_taps``
are almost clean (at most 12 tracks above ``u_taps``), so the clearances of design-review R8 hold
there. Moving the soft-symbol pins north changes little: the channel above ``u_ws1`` loses
horizontal overflow (229 to 153 tracks) and the area above ``u_taps`` gains a few.

``G1_congestion.png`` shows the overflow of G1 per GCell, with the macros outlined in white.

The cause is that the router has to reach pins on every edge of every macro and can cross a macro
only around it, through 40 um channels. The wide nets between the chip buffers' read ports and the
window generator (``cb_dout1``) and those of the east column cross the macro columns. This is the
next work on the floorplan: wider channels at the columns' spine side and between stacked macros,
or the three-row arrangement that the plan names as the alternative, judged again at global route.

Not done: the clock nets were routed as plain signals (no tree), ``pin_access`` was left out, and
the probe has not been repeated on the current netlist and core (run P4). The committed
``flow/grt_probe.tcl`` reads the router's congestion report instead of a heat map, because the
heat map needs the GUI. That version's analysis ran on the reports of G1 and G2 in ``tclsh``, and has
not run end to end in OpenROAD.
