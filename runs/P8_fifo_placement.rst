Run P8: the flow's placement with the soft-symbol FIFO above u_ws1
==================================================================

``make finish`` of commit 463f586 on eight threads rebuilt the floorplan and placement in the
project's build folder with the FIFO hold of runs G9 and G10 (``flow/hold_fifo.tcl``), on the
release RTL (88,323 cells at synthesis). The placed database was then timed as ``make
timing-place`` does, with ideal clocks::

   Timing of 3_place.odb at ss_100C_1v60
   worst slack max 0.03
   tns max 0.00
   worst slack min 0.37
   Timing of 3_place.odb at ff_n40C_1v95
   worst slack max 5.70
   worst slack min 0.12

This is the figure of run G10, reproduced by the flow itself, and 0.12 ns better than run P7
without the hold. The scan shift check on the netlist written from this database passed through
every chain, which the FIFO's move ahead of the stitching changed::

   16 chains read from .../scan_chains.txt, shifting 1162 cycles at 25 MHz
   PASS: chain 13 on clk_core: scan_out follows scan_in by 861 cycles over 302 bits
   PASS: chain 14 on clk_smp: scan_out follows scan_in by 326 cycles over 837 bits
   PASS: chain 15 on clk_reg: scan_out follows scan_in by 259 cycles over 904 bits
   SCAN SHIFT PASS: 16 chains

The outline check passed on the same database (die 1.132:1, utilization 45.0%, every signal pin on
its edge). ``layout.png`` shows this placement. Not run on it: the global-route probe, which runs
G10 and G13 made on an equal placement of the same scripts.

The estimate input flops are not at their pins. ``flow/hold_units.tcl`` moves the cells on the
``est_*`` port nets, and those are the port buffers. Behind them, every one of the 34 ``est_*``
ports drives a repair buffer between 415 and 465 um away (442 um on average), and the flops lie
further on. The same holds for the runs before, whose records said port flops.
