Run C16: CI time
================

CI ran every step one after another, so its time was the sum of the steps. C15, recorded as alone
on the machine, took 29 min 47 s against the 20 minutes aimed at:

.. table:: Steps of C15 (commit a0c4633), one after another

   ==========================================  ========  ===============================================
   Step                                        Time (s)  Part that takes the time
   ==========================================  ========  ===============================================
   ``make test`` (signoff, 12 cores)           388       mutants 388 s, beside coverage 56, bench 41,
                                                         design 5 and lock 0
   Synthesis                                   541       Yosys 526, of which ABC's mapping 369, on one
                                                         core
   Floorplan                                   120       first step 91, with repair 20 and scan
                                                         replacement 10
   Global placement without the pins           133       placer 119
   Pin placement                               6
   Global placement                            346       placer 136, ORFS's timing reports about 180
   ``check-flow``, three modes                 75        about 25 a mode
   ``check-floorplan``                         12
   ``check-floorplan-bad``, three cases        33
   ``check-grid``                              9
   ``make early`` (signoff, 12 cores)          125       placement 115, constrained, exceptions and sdc
                                                         123
   Total                                       1,788     29 min 47 s measured
   ==========================================  ========  ===============================================

The four checks of the placed database leave no time in C15's log. They were timed one after
another on the same globally placed database in the worktree, at one thread, and their 129 s match
the 128 s that remain of C15's total.

Causes
------

The source checks need nothing from the flow, yet the flow waited for them. For the 9 minutes of
synthesis, Yosys and ABC used one core and left 11 idle. ORFS writes a timing report at the end of
the floorplan and of global placement, and CI reads neither, because ``check-flow`` and the early run
time the placed database themselves. At global placement that report took about three minutes.

Change
------

``make ci`` now runs ``make test`` beside the flow (``make -j 2 test ci-place``), and then the
four checks and ``make early`` side by side (``make -j 5 --output-sync=target``). ``.ci/run`` gives
signoff 11 of the 15 cores and the flow 4 (``SIGNOFF_JOBS=11 NUM_CORES=4``). The flow uses one core
during synthesis, and the source checks end before synthesis does, so global placement does not
share the machine with the mutants. The target ``ci-place`` places with ``SKIP_REPORT_METRICS=1``
and runs its make with ``-j1``, because ORFS names the netlist and its SDC as two targets of one
Yosys run, which a parallel make would start twice.

Skipping the reports leaves the databases exactly as they were. Run in the worktree at one thread
from R4's synthesis, which has C15's checksum, the floorplan and global placement took 7 min 7 s (10 min 5 s in
C15 at 12 threads) and wrote the same databases as C15::

   2_1_floorplan                     54            615 336e637990b172639944
   3_1_place_gp_skip_io             142            515 fcdc74b1138167d08ac6
   3_3_place_gp                     170            680 9d3b777e5e73c9053678

The placer needs few threads. It took 145 s at one thread against 136 s at 12 in C15, so 4 cores
for the flow cost it little.

Ideas not taken
---------------

CI passes no synthesis option of its own, and Yosys ignores ``NUM_CORES``. A faster ABC script or a
flat synthesis in CI alone would cut part of the 9 minutes, but CI would then place and check a
netlist that the flow never builds, and the floorplan check holds the utilization to that netlist's
area. Synthesis, the floorplan and both global placements therefore run as in ``make place``. Every
check that CI ran before still runs, on the same database.

Rehearsal
---------

C16 ran ``.ci/run`` at commit b1b8872 from a clean clone, with an empty ``HOME`` and ``nice -n 10``,
beside another flow's global route (load average 3 to 9). It passed in 10 min 38 s::

   12:31:21 PASS  mutants      2 of 2 items passed, 307 s
   12:32:10 1_synth                            6            482 9a93a29be2b5d8ed22fa
   12:35:35 3_3_place_gp                      82            687 9d3b777e5e73c9053678
   12:35:56 PASS: the floorplan check rejected all three bad cases
   12:36:15 Flow checks in mode capture: all passed
   12:36:51 PASS  sdc          31 of 31 items passed, 75 s
   12:36:51 real	10m38.367s
   12:36:51 ci exit 0

Every database that ORFS wrote has the checksum it had in C15, and the source checks give C15's
figures and surviving mutants.

.. table:: C15 against C16

   ===================================  ==============  =================================
   Step                                 C15 (s)         C16 (s)
   ===================================  ==============  =================================
   ``make test``                        388             307, beside synthesis
   Synthesis                            541             357
   Floorplan                            120             47
   Global placement, all three steps    485             158
   Checks of the placed database        129             40, beside ``make early``
   ``make early``                       125             76
   Total                                29 min 47 s     10 min 38 s
   ===================================  ==============  =================================

Much of this gain is the machine and not the change. The steps that the change leaves alone ran 1.5
to 2 times faster in C16 than in C15 (Yosys 344 s against 526, ABC's mapping 238 against 369,
the placer without the pins 59 against 119, the early run 75 against 123), although other runs
shared the machine. At C15's step times the new order would take about 17 min 40 s: synthesis 541 s,
the floorplan and global placement without the reports about 390 s, and the early run 125 s, with
``make test`` ending before synthesis. That estimate, and not the 10 min 38 s, is the fair figure
against the 20 minutes aimed at. A rehearsal on a quiet machine is still needed to measure it.

The old order was not run again on the machine as C16 found it, so the part of the gain that the
change makes is estimated from C15's step times and not measured. Synthesis, on one core for 9
minutes at C15's speed, is now most of the time.
