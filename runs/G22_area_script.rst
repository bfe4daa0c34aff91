Run G22: ABC's area script
==========================

The global placer of run R6 reports the rows that it may fill as 72.8% taken before any repair::

   [INFO GPL-0019] Utilization:                    72.837 %

The 45% of the floorplan counts the closed channels and the rows below the macro columns as free
area, and the placer does not. Repair, the tree and the diodes then fill the spine further, and the
global route overflows there. G22 asked whether ABC's area script (``ABC_AREA = 1``, commit 5d48156
on a branch that did not land) frees room with the RTL unchanged. Everything else was as in R6.

.. list-table:: Synthesis and global placement, R6 against G22
   :header-rows: 1

   * - Figure
     - R6 (speed script)
     - G22 (area script)
   * - Design area at synthesis, macros included (um2)
     - 3,382,837
     - 3,463,097
   * - One equalizer lane (um2)
     - 60,800
     - 74,000
   * - Regenerator (um2)
     - 185,000
     - 196,000
   * - Tap solver (um2)
     - 171,000
     - 178,000
   * - Despreader (um2)
     - 117,000
     - 112,000
   * - Utilization seen by the global placer
     - 72.8%
     - 85.5%

The area script gives 80,260 um2 (8.8%) more standard-cell area, most of it in the five lanes, so
the run was stopped in global placement and the speed script stays. Nothing after global placement
was run.
