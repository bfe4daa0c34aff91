Run K3: core clock balance
==========================

The core clock enters at the south edge and feeds 12,065 flip-flops, 1,404 of them on the ungated
root branch and the rest behind the four root gates of ``clk_ctrl``. Every run below starts from the
same placement, ``3_place.odb`` of the project's build (the release RTL, with the flow through the
tree as at commit aaf5e59), and runs only the tree stage of the flow on 4 threads. Skew is
``make check-core_skew`` on ``4_cts.odb``, with parasitics estimated from placement. The stock tree
of that build reproduced run K2 to the last digit (2.033 ns at ss, 90 setup and 1,563 hold endpoints,
1,525 hold buffers).

Where the skew came from
------------------------

The tree builder splits every clock net into a tree for its macros and clock gates and a tree for
its flip-flops, which hangs from a buffer of its own (``clkbuf_regs_*``), and it builds each gated
net as a separate tree::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 9 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1404 sinks.
   [INFO CTS-0011]  Clock net "clk_eq" for macros has 7 sinks.
   [INFO CTS-0011]  Clock net "clk_eq_regs" for registers has 2781 sinks.
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 73 delay buffers

The root branch is 6.5 ns long because the latency balancer put a chain of twelve ``clkbuf_16``
delay buffers (``delaybuf_61`` to ``delaybuf_72``, 1.03 to 4.28 ns at ss) between the port and the
fork buffer of ``clk_core_regs``, to match the macro clock pins, which arrive between 5.2 and 7.2 ns.
Five levels of the register tree then take it to 6.52 ns. The balancer matches mean arrivals before
legalization, with its own model of the delay buffers, and the branches ended with means of 6.60 ns
(root), 6.10 (out), 5.86 (eq), 5.70 (slv) and 5.24 ns (rgn).

Placement left all four gates within 200 um of the centre (x 1,144 to 1,160 um, y 813 to
1,025 um in ``3_place.odb``). The tree builder itself moves every gate that is not fixed to the
middle of its loads, which put the out gate at 1,624, 536 um and the slv gate at 1,643, 1,477 um. The
out gate then sees its clock at 3.875 ns, through five delay buffers.

Inside a branch, the spread comes from leaf clusters that the H-tree feeds from a distant branch.
The latest eq flip-flops are the read-data capture flops of ``u_taps`` (``dout1``, y 1,558 um), fed
by ``clkbuf_5_7__f_clk_eq_regs`` at 1,153, 851 um over 690 um of wire (5.08 to 5.69 ns), while the
earliest, ``u_win_gen/rb_addr1`` at 1,558, 612 um, arrive 0.86 ns before them. The latest root
flip-flops are the capture flops of ``u_taps`` port 0 at the north edge (6.814 ns).

Fix
---

``flow/clock_root.tcl`` (``PRE_CTS_TCL``) places the four gates in a square about the die centre,
each with its enable flop one row below, legalizes them and sets the gates FIRM, so that the tree
builder leaves them there. ``flow/clock_balance.tcl``, sourced by ``flow/post_cts.tcl`` after the
tree and before the constraints are read again, then works on the slow corner with the flow's own
timing:

- Branches: a delay cell (``clkbuf_2``, ``clkdlybuf4s15_2``, ``clkdlybuf4s25_2`` or
  ``clkdlybuf4s50_2``) goes ahead of the CLK pin of each gate whose latest flip-flop is early,
  until no cell fits what is left (0.154 ns for rgn in F2).
- Leaves: a delay cell goes ahead of each leaf buffer whose earliest flip-flop lies more than 0.4 ns
  below the latest, as long as nothing below that buffer passes the latest. Where a buffer also
  feeds late leaves, its early flip-flops are moved onto a ``clkbuf_4`` of their own. Each round
  learns what each cell added at the flip-flops behind it, a cell that overshot is swapped for a
  faster one, and no two cells go on one driver chain in the same round.

On the final variant (F2) the balance put five cells ahead of the gates (``clkdlybuf4s50_2`` and
``clkdlybuf4s25_2`` ahead of rgn, ``clkdlybuf4s50_2`` ahead of slv, ``clkdlybuf4s25_2`` ahead of eq
and ``clkdlybuf4s15_2`` ahead of out), 134 ahead of leaf buffers and 2 ahead of early flip-flops.
Its own report, at ss with the flow's 5% late derate::

   Before balance: 12065 clk_core flip-flops from 4.748 to 6.931 ns, spread 2.183 ns, 0 delay cells
   After balance: 12065 clk_core flip-flops from 6.495 to 6.943 ns, spread 0.448 ns, 141 delay cells

The skew check on F2's ``4_cts.odb``, after repair and detailed placement::

   Branch                           Location (um)      Sinks  Earliest    Latest    Spread   Input
   root                             -                   1404     6.292     6.601     0.308       -
   u_clk_ctrl/u_eq_gate/u_cell      1135.3, 1011.8      2781     6.200     6.622     0.422   2.997
   u_clk_ctrl/u_out_gate/u_cell     1151.4, 1006.4      2847     6.219     6.562     0.343   3.208
   u_clk_ctrl/u_rgn_gate/u_cell     1135.3, 1017.3      3025     6.255     6.560     0.305   3.364
   u_clk_ctrl/u_slv_gate/u_cell     1151.4, 1017.3      2008     6.222     6.623     0.401   2.886
   PASS: clk_core arrival spread 0.423 ns over 12065 flip-flops at ss_100C_1v60 (6.200 to 6.623 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.278 ns over 12065 flip-flops at tt_025C_1v80 (3.485 to 3.764 ns), limit 0.6 ns
   PASS: clk_core arrival spread 0.213 ns over 12065 flip-flops at ff_n40C_1v95 (2.360 to 2.572 ns), limit 0.6 ns

The latest flip-flop arrives 0.19 ns earlier than on the stock tree, so the balance costs no
latency. The 18 macro clock pins, which the check does not judge, lie between 6.254 and 6.607 ns.
The worst slew at a clk_core flip-flop clock pin at tt_025C_1v80 fell from 0.215 to 0.128 ns
(``u_tap_solver/ws_din0[21]``, now on a split buffer), and the worst delay cell output slew is
0.128 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - Delay cells
     - Setup after repair
     - Hold endpoints, buffers
   * - Stock tree (as run K2)
     - 2.033 ns
     - 1.179 ns
     - 0.807 ns
     - 0
     - 0.000 ns (from -0.586, 90 endpoints)
     - 1,563, 1,525
   * - Gates at the centre, no balance
     - 2.079 ns
     - 1.211 ns
     - 0.835 ns
     - 0
     - not repaired
     - not repaired
   * - F3: stock gate placement, balance
     - 0.426 ns
     - 0.271 ns
     - 0.195 ns
     - 338
     - -0.135 ns (from -0.365, 75 endpoints)
     - 1,242, 1,162
   * - F1: as F2, its two split cells lost (see below)
     - 0.500 ns
     - 0.320 ns
     - 0.239 ns
     - 141
     - 0.000 ns (from -0.586, 90 endpoints)
     - 908, 861
   * - F2: gates at the centre, balance (committed)
     - 0.423 ns
     - 0.278 ns
     - 0.213 ns
     - 141
     - 0.000 ns (from -0.586, 90 endpoints)
     - 910, 863
   * - F4: as F2 with a 0.3 ns window
     - 0.334 ns
     - 0.238 ns
     - 0.195 ns
     - 475
     - +0.004 ns (from -0.511, 96 endpoints)
     - 939, 916

Hold is repaired to +0.100 ns in every repaired variant, with the 0.1 ns margin. Moving the gates
alone changes the skew little, but with the balance it halves the delay cells, and on the stock
placement of the gates repair left ``g_lane[2].u_lane/carry_q[26]`` at -0.135 ns (RSZ-0062), where
the leaf cells had set launch and capture clusters of the lanes apart. A 0.3 ns window (F4) buys
another 0.09 ns at ss for 3.4 times the delay cells and 53 more hold buffers, so the committed
window stays at 0.4 ns, which keeps 0.18 ns of the target in hand for routing.

What failed
-----------

- ``-balance_levels`` in ``CTS_ARGS`` is obsolete in this OpenROAD (CTS-0132) and changed nothing,
  and obstruction-aware buffering is already on (CTS-0201), so the stock flags stay.
- The first balance aligned the middle of each branch and took cell delays from their own arcs. The
  cells ahead of leaf buffers added more than that, since a ``clkbuf_1`` or ``clkbuf_2`` driving a
  ``clkbuf_16`` input slows its edge, and the latest flip-flop rose from 7.255 to 7.481 ns in one
  round. The next round wanted 1,042 cells and was stopped. Delays are now learned at the
  flip-flops, the window is fixed at the start, and cells that overshoot are swapped.
- A driver that fed both flip-flops and leaf buffers got a cell in the same round as one of its own
  leaves, which pushed that leaf past the latest. One cell per driver chain and round cured it.
- ``get_pins`` does not find flip-flops whose names hold brackets (STA-0363), so run F1 skipped its
  two split cells (0.500 ns at ss). The script now passes pin objects.

Not checked
-----------

The figures rest on placement parasitics, and global and detailed routing have not been run on this
tree. Both the stock tree and F2 give ``u_cb3/u_macro/clk1`` a slew of 0.663 ns at tt_025C_1v80,
and both have lane nets over the 0.5 ns slew limit (2.43 ns at tt on
``g_lane[3].u_lane/u_imag/_759_/B``). The balance changes neither. The delay cells ahead of the
gates run in idle, and the idle power check has not been run again. The eq, out and rgn enable
flops moved about 190 um north to the centre, away from their scan neighbours, and the scan shift
check has not been run on this netlist.
