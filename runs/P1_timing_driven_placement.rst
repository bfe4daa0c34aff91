Run P1: timing-driven global placement stopped
===============================================

With the flow's default timing-driven and routability-driven global placement, the first resizer
pass inside global placement held one thread for over 15 minutes on the 80,000-cell netlist without
reporting a repaired net::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     90492

A 12,000-pin ``scan_en`` net had made it worse, so scan replacement now drives ``scan_en`` through one
buffer for every 32 flops of a unit. That was not enough. The run was stopped, and global placement
now runs without the timing-driven and routability-driven loops (``GPL_TIMING_DRIVEN = 0``,
``GPL_ROUTABILITY_DRIVEN = 0``). Global placement then took 81 seconds, and the one ``repair_design``
after it 20 minutes (run P2).
