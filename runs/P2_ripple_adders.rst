Run P2: ripple adders at placement
==================================

The first placement of the full design at five lanes came out 6.13 ns short at the slow corner,
with 739 ns of total negative slack. The flow's report of the detailed placement::

   detailed place report_wns
   wns max -6.13
   detailed place report_tns
   tns max -739.05

The worst path runs through the despreader's Walsh-Hadamard stage, one flop to the next, and takes
18.6 ns against 12.45 ns required. It is a chain of ``sky130_fd_sc_hd__ha_1`` and ``maj3_1`` cells,
about 0.45 ns a bit::

   u_despreader/_14606_/COUT (sky130_fd_sc_hd__ha_1)    0.46    3.52
   u_despreader/_14665_/COUT (sky130_fd_sc_hd__ha_1)    0.37    4.28
   ...
   u_despreader/_14650_/COUT (sky130_fd_sc_hd__ha_1)    0.54   16.94
   u_despreader/delay4_i[0][19]$_DFFE_PP_/D                    18.58

Of the 400 worst endpoints, 106 are in the despreader, 92 in the regenerator, 79 in the solver and
103 on the paths from the window generator into the lanes. Each unit alone had met timing with 3.9
to 6.8 ns to spare in a synthesis that left adders to ABC's speed script.

The platform's default full-adder map (``ADDER_MAP_FILE``) extracts full and half adders and maps
them to ``fa`` and ``ha`` cells, which gives ripple chains. The fix leaves the map empty, so ABC's
speed script builds the adders (run S2). The cell area grew from 816,868 to 897,954 um2, and the
spine was widened to keep 45% starting utilization.

Not checked in this run: hold, the clock tree, routing.
