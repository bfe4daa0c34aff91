Runs G6 to G8: global route of the placed block with the base and the ECO pins
==============================================================================

``flow/grt_probe.tcl`` routed the legalized and repaired placement of run P5 (closed channels,
read-data flops and the port buffers (not the port flops) at their pins, no clock tree) globally on met1 to met4, once with the
pins as placed (G6) and once with the 40 ``sym_*`` pins moved to the north edge above ``u_ws1`` (G7),
each on two threads for about 45 minutes with the router's default fifty rip-up rounds::

   G6  Total          1386829        893429           64.42%            51 / 37 / 39263
   G7  Total          1386829        890698           64.23%            51 / 31 / 38093

.. list-table:: Overflow by region (tracks), from the sample of about 19,000 overflowing GCells
   :header-rows: 1

   * - Region
     - G6, base pins
     - G7, ECO pins
   * - Beside ``u_taps`` (west, east), horizontal and vertical
     - 7
     - 5
   * - Above ``u_taps``
     - 1
     - 0
   * - Rows above ``u_cb0`` and ``u_ws1``
     - 43
     - 47
   * - North 100 um
     - 44
     - 47
   * - Channel ``u_cb2`` to ``u_cb1`` (port 0 of the chip buffers)
     - 895
     - 955
   * - Other channels between stacked macros
     - 789
     - 774
   * - Over the macros
     - 25,516
     - 25,056

The gaps beside and above ``u_taps`` and the north rows, the places that design-review finding R8
was about, stay almost clean with both pin sets, and moving the soft-symbol pins north changes
little. The overflow lies over the macro columns (``G6_congestion.png``). Each channel carries the
pins of two macros, and the nets from the read-data flops beside the pins are routed across the
macros toward the spine. The worst channel is the one between ``u_cb2`` and ``u_cb1``, where the
sample writes and the regenerator's reads meet on port 0 of two chip buffers.

Compared with G5 (12,564 on the globally placed database), repair and legalization add about 27,000
tracks. The clock nets were routed as signals (no tree), and ``pin_access`` was not run. Not done:
a detailed route from this placement.

Run G8 is the flow's own global route (``make finish`` of commit c038660, the older RTL) after the clock
tree and its repair, with ``pin_access``, the adjustments of 0.3, 0.25, 0.1 and 0.1 and ten rip-up
rounds, on six threads in 1 hour 38 minutes::

   met1            373636        257628           68.95%            11 /  1 / 10272
   met2            405766        292525           72.09%             1 / 13 / 7119
   met3            373542        194478           52.06%             9 /  1 / 5369
   met4            233943        116224           49.68%             1 /  6 / 1868
   Total          1386887        860855           62.07%            22 / 21 / 24628
   [INFO GRT-0018] Total wirelength: 8248170 um

With the tree and 1,352 hold buffers the overflow is 24,628 tracks, less than G6's 39,263 on the same
placement without a tree. The two routes differ in pin access (run first by the flow, not by the
probe), in the number of rip-up rounds and in the clock nets, and which of these accounts for the
difference was not checked.
Its detailed route had not finished when the session ended.
