Run H1: hand-off views of revision A on run R4
==============================================

H1 wrote revision A's hand-off views from copies of run R4's final files, with the scripts of commit
d49ffe6. The database, GDS, netlist and R4's whole sign-off run were copied with ``cp -a`` into
``build/r4``, and the views were made on one thread::

   make handoff NUM_CORES=1 REVISION=a HANDOFF_ODB_a=build/r4/flow/6_final.odb \
     HANDOFF_GDS_a=build/r4/flow/6_final.gds HANDOFF_NETLIST_a=build/r4/flow/6_final.v \
     HANDOFF_SIGNOFF_a=build/r4/signoff/whole_R4
   make handoff-pins HANDOFF_ODB_a=build/r4/flow/6_final.odb

The whole run took 14 min 27 s. Each OpenROAD session read the 222 MB database, and each timing
session also one corner's SPEF of about 140 MB. The tt session peaked at 1.3 GB.

.. list-table::
   :header-rows: 1

   * - View
     - Tool line
     - Size
     - Time
   * - ``blencathra_eq.gds``
     - ``cp`` of ``6_final.gds``
     - 192,082,744 bytes
     - 1 s
   * - ``blencathra_eq.lef``, ``.v``, ``.pg.v``
     - ``write_abstract_lef -bloat_occupied_layers``, ``write_verilog``,
       ``write_verilog -include_pwr_gnd``
     - 41,257, 22,559,873 and 28,826,375 bytes
     - 30 s
   * - ``blencathra_eq_CORNER.spef``
     - ``cp`` of sign-off's ``parasitics/CORNER.spef``, after ``cmp`` of its ``layout/final.odb``
       with the database
     - 144,631,936 (ss), 142,682,309 (tt) and 141,240,692 bytes (ff)
     - 1 s each
   * - ``blencathra_eq_CORNER.lib``
     - ``write_timing_model``, one corner a session
     - 155,605 (ss), 155,586 (tt) and 155,585 bytes (ff)
     - 2 min 56 s, 2 min 58 s and 2 min 55 s
   * - ``blencathra_eq_MODE.sdc``
     - ``write_sdc`` at tt
     - 163,712 (func), 164,224 (shift) and 164,224 bytes (capture)
     - 1 min 40 s, 1 min 43 s and 1 min 32 s

The written netlists are byte for byte equal to the flow's ``6_final.v`` and to sign-off's
``final.pg.v``. R4's sign-off run read the same database (``cmp`` equal), so its SPEF names match
without a rename. The functional SDC equals sign-off's constraints of ``func`` at tt but for the unit
of ``set_load`` (0.010 pF here, 10 fF there), and picks the same three reference pins. At ss sign-off
picks other flip-flops near the mean.

The timing sessions reported the insertion delay of each clock before and after a ``buf_4`` was put
at the clock pins. The means behind ``buf_4`` equal the clock arrivals of R4's sign-off run::

   Insertion clk_core ss_100C_1v60 ideal: registers 12065, min 4.999 ns, mean 5.252 ns, max 6.154 ns
   Insertion clk_core ss_100C_1v60 buf_4: registers 12065, min 6.488 ns, mean 6.742 ns, max 7.658 ns
   Insertion clk_core tt_025C_1v80 ideal: registers 12065, min 2.755 ns, mean 2.898 ns, max 3.477 ns
   Insertion clk_core tt_025C_1v80 buf_4: registers 12065, min 3.495 ns, mean 3.639 ns, max 4.224 ns
   Insertion clk_core ff_n40C_1v95 ideal: registers 12065, min 1.782 ns, mean 1.902 ns, max 2.306 ns
   Insertion clk_core ff_n40C_1v95 buf_4: registers 12065, min 2.223 ns, mean 2.344 ns, max 2.749 ns

A driver at the pin adds up to 1.7 ns (clk_reg at ss), because each clock pin carries 0.2 to 0.38 pF
of wire to its root buffer. ``doc/integration.rst`` gives every clock and corner.

What failed
-----------

The view check failed on the first pass, on a fault of its own::

   FAIL: blencathra_eq.lef has no pin for est_data, reg_addr, reg_rdata, reg_wdata, scan_in, scan_out, smp_data, sym_code, sym_data
   Hand-off views in build/handoff/a: 1 checks failed

Its pattern for a LEF pin ended on a word boundary, which never follows the ``]`` of a bus bit. With
the pattern ending on white space, ``make handoff`` took 9 s to check the views again and passed all
49 checks. The bad case in ``tests/cases/handoff_bad`` now expects only ``clk_reg`` to be missing,
and ``make check-handoff-bad`` passes with all 12 faults found.

A first attempt lost its ``capture`` SDC because ``flow/handoff.tcl`` was edited while the session
was starting. H1 is the clean run from an empty ``build/handoff/a`` that followed.

Revision B's rules
------------------

To try the rules that revision B will use, the same files were given as a revision ``btest``, with
``HANDOFF_SDC_btest`` naming ``constraints/blencathra_eq.sdc`` and then a budget file that sets
``est_*`` to 6.7 ns and ``sym_*`` to 7.3 ns each way. The run took 14 min 1 s and its check passed.
Its functional SDC has the raised budgets in place of the 5.3 ns ones (217 ``-max`` delays in both),
and its three models are byte for byte equal to revision A's, since port budgets do not enter
``write_timing_model``. The folder was removed afterwards.

Not checked: the views in a chip-level tool (no top exists yet), and the models against flat timing
of the block. Revision B has no database yet, so ``make handoff REVISION=b`` stops with
``FAIL: revision b has no HANDOFF_ODB_b``.
