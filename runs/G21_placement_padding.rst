Run G21: cell padding in global placement
=========================================

Run R4's router markers lay where repair and the tree had filled 50 um bins to 80 to 99%, above the
density that the global placer had aimed at. G21 padded every cell by one site on each side in global
placement (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1``) and raised the target density to 0.66 to
allow for the padding (commit 40219a6 on a branch that did not land). It started from run R6's
synthesis and floorplan and ran placement, the tree and the first global route beside R6, at four
threads.

The padding takes the placer's own utilization from 72.8% to 91.1%::

   [INFO GPL-0019] Utilization:                    91.090 %

so the rows that the placer may fill leave no room for the padding to spread the cells. The first
global route overflows more::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          1425147        790704           55.48%            11 / 12 / 2085
   [INFO GRT-0018] Total wirelength: 7438689 um

.. list-table:: G21 against R6, from the same floorplan
   :header-rows: 1

   * - Figure
     - R6
     - G21
   * - Utilization seen by the global placer
     - 72.8%
     - 91.1%
   * - Buffers from repair after placement
     - 1,571
     - 1,645
   * - Core clock spread after the balance, placement parasitics (ns)
     - 0.584 (963 delay cells)
     - 0.399 (551 delay cells)
   * - Overflow of the first global route (tracks)
     - 767
     - 2,085
   * - Wire length of the first global route (um)
     - 7,319,202
     - 7,438,689

The padding stays off. The run was stopped after the first global route, before repair and antenna
repair, and its global-route log was lost with the stop, so the lines above are from the log as it
was read during the run.
