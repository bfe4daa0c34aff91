Run P10: scan outputs gated with test_mode
==========================================

On the final netlist of run R1, 15 of the 16 ``scan_out`` pins stayed X after reset. Each is driven
by the last flip-flop of its chain, and most chains end on a datapath register without reset, which
loads only when samples arrive: ``scan_out[0]`` comes from ``u_despreader/chip_i[300]``. The RTL
drives ``scan_out`` low, so the stitched netlist differed from it in mission mode.

Commit 62b1205 makes ``flow/scan_stitch.tcl`` put an ``and2_1`` between each chain's last Q and its
``scan_out`` port, with ``test_mode`` on the other input (``scan_out_gate_0`` to ``scan_out_gate_15``).
The port is then low in mission mode, as in the RTL, and follows the chain in both test modes.

P10 ran the placement stage of that flow through global placement (``make gplace NUM_CORES=4``) on the
floorplan of run P9, whose flow inputs are the same, and then the two own checks on a netlist written
from ``3_3_place_gp.odb``::

   make check-reset_four_state RESET_NETLIST=build/checks/netlist/3_3_place_gp.v
   [1595.513 ns] est_ready 1 sym_valid 0 sym_last 0 sym_stream 0 reg_ack 0 scan_out 0000
   RESET FOUR-STATE PASS: 21 outputs

   make check-scan_shift SCAN_NETLIST=build/checks/netlist/3_3_place_gp.v
   PASS: chain 0 on clk_core: scan_out follows scan_in by 862 cycles over 326 bits
   ...
   PASS: chain 15 on clk_reg: scan_out follows scan_in by 259 cycles over 929 bits
   SCAN SHIFT PASS: 16 chains

The netlist holds the 16 gates, for example
``sky130_fd_sc_hd__and2_1 scan_out_gate_0 (.A(\u_despreader/chip_q[372] ), .B(net8010), ...)``, where
``net8010`` is ``test_mode`` behind its input buffer. Chains keep the lengths of run P9 (837 to 887
flip-flops on the core clock).

Not checked: the gates after legalization, the tree and routing, and the output timing of
``scan_out`` in the shift mode with them; run R2 was routed before this change.
