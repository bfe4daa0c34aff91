Run L1: logic checks on the placed netlist
==========================================

Before any routed layout exists, the logic checks of sign-off were run on the placed database of the
release (``3_place.odb`` of the flow at commit aaf5e59, as run P7), so that scan insertion, repair
and placement are judged early. The configuration was a copy of ``signoff/blencathra_eq.toml`` in
the build folder whose only change was ``files.odb`` pointing at ``3_place.odb``, run as::

   signoff run build/scratch/placed_logic.toml --only size,equiv,rtl,structure,crossings -j 4
   signoff run build/scratch/placed_logic.toml --only gatesim -j 4

Both ended in SIGNOFF PARTIAL with every check that ran passing::

   PASS  size         2 of 2 items passed, 28 s
   PASS  structure    6 of 6 items passed, 47 s
   PASS  equiv        6 of 6 items passed, 78 s
   PASS  crossings    10 of 10 items passed, 139 s
   PASS  rtl          7 of 7 items passed, 686 s
   PASS  gatesim      16 of 16 items passed, 517 s

The equivalence and RTL checks compare with ``scan_en`` and ``test_mode`` low and leave the 16
``scan_out`` ports out. Of 38,726 compare points in the RTL check, 79 rest on 20,000 random cycles
instead of a proof (``u_regenerator.spread_sum_i`` and others). The crossings check lists the
reset scheme of ``rst_core_n`` in test mode as given with a reason and not verified.

These results are for the placed netlist without the clock tree, hold buffers and routing. They
do not stand for the final netlist, which the whole run judges.
