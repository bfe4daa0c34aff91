Run G17: standard cells held to their Liberty's slew limit
==========================================================

Cause
-----

The constraints held every pin of the design to 0.5 ns of slew, the limit that the SRAMs set on
their own inputs. At the slow corner most of the synthesized netlist's drivers miss that on a placed
wire, so ``repair_design`` after global placement of run G16 (placement P11) found 15,268 slew
violations, inserted 10,729 buffers and resized 14,917 cells, in 1,598 s::

   [INFO RSZ-0034] Found 15268 slew violations.
   [INFO RSZ-0039] Resized 14917 instances.
   [INFO RSZ-0038] Inserted 10729 buffers in 13985 nets.
   Design area 3686390 um^2 82% utilization.

Standard-cell area rose from 1,056,429 um2 at global placement to 1,219,625 um2 after it, all of it
in the spine between the macro columns, since the channels and the rows below the columns are closed
to placement. ``make density`` (``flow/density_map.tcl``) on G16's placed database shows the spine
at 70 to 90% nearly everywhere, and at 90% and more beside ``u_rb0``, where 8,960 of run R2's 20,141
router markers lay. ``signoff help closing`` gives 68% as a final utilization that routed clean
on met1 to met4 and 74% as one that did not.

Change
------

``constraints/blencathra_eq.sdc`` now sets ``set_max_transition 1.5``, the standard cells' own
Liberty limit at every corner. The SRAM inputs keep their Liberty's 0.5 ns default. The address and
mask pins, whose Liberty limit of 0.04 ns no cell meets, get 0.5 ns in the flow's Liberty copy, which
the Makefile now writes with 0.5 in place of 0.04 rather than without the limit. Sign-off reads the
kit's Liberty and holds those pins to the SDC's 1.5 ns under ``[[timing.macro_pin]]``, so the
0.5 ns on them is held by the flow alone. Nothing else changed. G17 ran the flow of commit b07e239
from synthesis to global route with ``make grt NUM_CORES=4``, beside the detailed route of run R3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - G16
     - G17
   * - Slew violations found by ``repair_design``
     - 15,268
     - 1,848
   * - Buffers inserted and cells resized by it
     - 10,729 and 14,917
     - 1,227 and 1,746
   * - Its run time
     - 1,598 s
     - 352 s
   * - Standard-cell area after placement (um2)
     - 1,219,625
     - 1,085,205
   * - Spine bins of 50 um at 80% and over, of about 640
     - 230
     - 43
   * - Setup after placement repair, ideal clocks (ns)
     - -0.02
     - +0.01
   * - Core clock spread after balancing (ns)
     - 0.513
     - 0.392
   * - Hold buffers after the tree
     - 816
     - 767
   * - Setup after the tree and repair (ns)
     - -0.006
     - -0.017
   * - Global-route overflow (tracks)
     - 3,399
     - 460
   * - Wire length at global route (um)
     - 7,849,322
     - 7,159,488
   * - Setup at global route, TNS (ns)
     - -0.80, -21.35
     - -0.88, -76.24
   * - Nets over their antenna ratio
     - 1,241
     - 1,232

The global route's report::

   met1            397779        215487           54.17%             4 /  1 / 46
   met2            412455        250382           60.71%             0 /  5 / 209
   met3            377021        174938           46.40%             2 /  1 / 114
   met4            237766        121196           50.97%             0 /  2 / 91
   Total          1425021        762003           53.47%             6 /  9 / 460

Part of G17's density map (tenths per 50 um bin, the spine between the columns, south end)::

    466       0   0  0456667787666887885    00 000
    416              1777777777766777774
    366              2777776677776688883
    316              2877787878776777783
    266              2776666767777888783

and the same rows of G16::

    466     00 0 00  2568878898877889985  0000 000
    416              2888778777776888873
    366              2887876778777799984
    316              2888888988877789994
    266              2787777777887888883

``flow/congestion_causes.py`` sorts the overflow of ``congestion.rpt`` by region (tracks):

.. list-table::
   :header-rows: 1

   * - Region
     - G16
     - G17
   * - Spine and die edges
     - 1,593
     - 47
   * - Over macros
     - 929
     - 79
   * - Column ends
     - 341
     - 133
   * - Channels between stacked macros
     - 144
     - 69
   * - Total in the report
     - 3,007
     - 328

Overflow falls to a seventh, and the densest bins, which held most of R2's router markers, are
gone. Setup at global route is 0.08 ns worse and its TNS three times larger, since nets now switch
more slowly. Those paths are left to the repair after routing.

Not done in G17: timing repair at global route and antenna repair. The detailed route of run R3, on G16's global route, was stopped after two
rounds (118,359 and 79,821 violations, against R2's 127,659 and 91,233) to route G17 in its place.
