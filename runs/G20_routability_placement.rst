Run G20: routability-driven global placement
============================================

Run R4's router markers sit in the spine beside ``u_cb1`` (1,790 of its 3,299 at x 750 to 1,000 um
and y 1,000 to 1,750 um), where the cells after the tree reach 80 to 99% of a 50 um bin. Counted by
the nets that each marker names, 42% belong to ``u_regenerator`` and 26% to ``u_tap_solver``. The
global placer has run without its routability loop since run P1, which had held one thread for
over 15 minutes. G20 turned the loop on (``GPL_ROUTABILITY_DRIVEN = 1``, commit 05754c5 on a branch
that did not land) and ran placement, the tree and global route from run R5's floorplan, beside R5
and with the same flow otherwise.

The placer inflated cells by 18% where its own estimate overflowed::

   [INFO GPL-1012] Total routability artificial inflation: 188977.70 (+18.10%)
   [INFO GPL-1014] Final placement area: 1374075.18 (+31.62%)

.. list-table:: G20 against R5, each from the same floorplan
   :header-rows: 1

   * - Figure
     - R5
     - G20
   * - Global placement time (s)
     - 214
     - 268
   * - Standard-cell area after placement (um2)
     - 1,095,641
     - 1,096,076
   * - Core clock spread after the balance, placement parasitics (ns)
     - 0.584 (963 delay cells)
     - 0.399 (436 delay cells)
   * - Global-route overflow (tracks)
     - 767
     - 806
   * - Wire length at global route (um)
     - 7,319,202
     - 7,458,486

The density map of G20's placement is less even than R5's. Bins in the spine beside ``u_cb1`` and
below ``u_taps`` still reach 80 to 90%, and others fall to 40 to 50%. Overflow and wire length are
both higher, so the loop stays off. The run was stopped after the first global route, before repair
and antenna repair, since R5's route was the one to be routed in detail. The difference in the clock
spread comes from the balance script's rounds on a different placement, not from the loop.
