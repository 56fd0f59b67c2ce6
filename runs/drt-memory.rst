Memory of the detailed router (drt-memory)
==========================================

The detailed router's memory on rdoq comes and goes within each pass, in the flow's own route step. In pass 0 of
run route-s2 (14 threads, jemalloc preloaded) the memory rose through each group of work regions and dropped
when that group ended:

.. code-block:: text

   [INFO DRT-0033] M1 shape region query size = 3260480.
   [INFO DRT-0033] V1 shape region query size = 4534064.
   [INFO DRT-0033] V7 shape region query size = 320740.
   [INFO DRT-0033] V8 shape region query size = 656012.
       Completing 20% with 0 violations.
       elapsed time = 00:02:16, memory = 30882.04 (MB).
       Completing 30% with 5553 violations.
       elapsed time = 00:04:01, memory = 13300.29 (MB).
       Completing 50% with 5553 violations.
       elapsed time = 00:07:32, memory = 36501.56 (MB).
   [INFO DRT-0267] cpu time = 05:15:29, elapsed time = 00:23:53, memory = 5188.38 (MB), peak = 46324.73 (MB)

The fixed shapes that the router reads come to 9.46 million (the sum of its region query sizes). V1 has 4.53
million of them and M1 has 3.26 million. The database holds 4,249,396 V1 cuts in the power grid, because
``add_pdn_connect -layers {M1 M2}`` puts one row of cuts at the minimum pitch (36 nm) along every rail, for
example ``via1_2_260766_18_1_7243_36_36``. The M8 and M9 mesh adds 656,012 V8 cuts in 14 by 14 arrays, and
the M7 straps add 320,740 V7 cuts.

Method
------

Every run routes a scratch copy of variant m2's ``5_1_grt.odb`` with the flow's own route step. The command is
``make route-step`` with ``BUILD_DIR`` in the scratch folder and ``NUM_CORES=8``, so it runs the same
``detail_route.tcl`` with the same ``detailed_route`` arguments as route-s2 and has jemalloc preloaded. Every
run ran under the heavy-job lock and the memory watch. jemalloc's heap sampling was on in every run
(``MALLOC_CONF=prof:true,lg_prof_interval:35``). A monitor read the process's ``VmRSS`` and ``VmHWM`` once a
second and stopped the run once memory fell after the wanted group of pass 0. The binary has no debug
information and the OpenROAD source is not on this machine. Its exported symbols were enough to name the
functions in the heap profiles.

Diagnosis
---------

The base run peaked at 34.5 GB in the first group and at 38.2 GB in the second. These are the same as
route-s2's figures at the same marks, although route-s2 used 14 threads rather than 8:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:01:53, memory = 17887.51 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:03:15, memory = 29960.47 (MB).
       Completing 30% with 5751 violations.
       elapsed time = 00:05:38, memory = 12179.83 (MB).
       Completing 40% with 5751 violations.
       elapsed time = 00:09:13, memory = 27397.59 (MB).
       Completing 50% with 5751 violations.
       elapsed time = 00:11:09, memory = 36978.98 (MB).

The largest heap profile of the first group held 32.7 GiB. Of that, 86% had been allocated under
``FlexDRWorker::init``:

==============================================  ============  ==========
allocated under                                 live (GiB)    share
==============================================  ============  ==========
``FlexDRWorker::init`` (all worker set-up)      28.1          86%
``FlexGCWorker::Impl::init`` (rule checker)     21.1          65%
``FlexGridGraph::init`` (maze grid)             4.3           13%
``FlexGCWorkerRegionQuery::Impl::init``         2.5           8%
guide reading and processing                    0.2           0.6%
==============================================  ============  ==========

The profiles and the function names show the following. Each work region builds its own design-rule checker at
set-up. The checker holds a polygon with its edges,
corners and maximal rectangles for every shape in the region's extended box, fixed shapes included. The
worker also builds a maze grid. Both stay allocated after the region has been routed and are freed only when
the whole group of regions ends. This is why the memory climbs through a group and drops at the 25%, 50% and
75% points of a pass. It is also why the peak depends on the size of a group and on the shapes in each region,
not on the thread count. The second group's profile (36.7 GiB) splits the same way. Its checker also holds the
new wires (5.4 GiB under ``updateGCWorker``).

The memory therefore follows the fixed shapes in each region. Removing the grid above M4 (straps on M5 to M9
and the V5 to V8 arrays, 1.06 million of the router's shapes) lowered the first group's peak by 2.6 GB, and
the checker's part fell from 21.1 to 18.7 GiB. That comes to about 2.4 GB for every million fixed shapes in a
group. The V1 rows are 4.25 million shapes, or 45% of everything the router holds. Thinning them (drt-mem-v1pitch,
below) lowered the first group's peak by 10.8 GB, and the checker's part fell from 21.1 to 12.7 GiB while the maze
grid stayed at 4.3 GiB:

.. code-block:: text

       Completing 10% with 0 violations.
       elapsed time = 00:01:54, memory = 12920.44 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:03:13, memory = 20806.99 (MB).

The other shapes in question:

- The placement padding never reaches the router. It is held by the placer, set again before each
  legalization, and does not appear in the database (no property, no blockage), so no run was needed.
- The router cannot run without guides. On the checks' gcd database, removing every guide stopped it with
  ``[ERROR DRT-0626] Guide loading failed.``, and removing half of them let it run. In the base profile,
  guides account for 0.2 GiB. A run that keeps the guides of one net in a hundred (drt-mem-fewguides,
  1,540,039 of 1,555,667 guides removed) is prepared but was not run.
- The 65 M7 band obstructions are single large rectangles, so they add little to a region's shape count. Their
  run (drt-mem-noband) was not run. Neither was drt-mem-nostack, which removes the M2 to M5 stacks
  (231,609 cuts on V2 to V4 and 28,895 M3 pads).

Fix
---

The proposed fix is at the cause: fewer V1 cuts on the rails. pdngen takes a cut pitch for the M1 to M2
connection, so the change to ``flow/pdn.tcl`` is one line:

.. code-block:: tcl

   add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}

To prototype it, a scratch copy of the m2 database had its grid ripped up and rebuilt with this line
(``pdngen -ripup``, then the flow's ``pdn.tcl``, then ``pdngen``). The rebuilt grid differed from the original
only in its 1,914 V1 arrays, which now hold 284,424 cuts instead of 4,249,396. Every other grid shape
matched by layer and coordinates. A rebuild with the unchanged ``pdn.tcl`` gave the original drop exactly.

The router's V1 query then holds 569,092 shapes instead of 4,534,064. Run drt-mem-v1pitch routed this copy in the
same way as drt-mem-base and was stopped after the first group, because the lock came free late. The group's peak
was 23.7 GB against 34.5 GB (31% lower), and the live heap at the peak was 22.9 GiB against 32.7 GiB.

The second group and pass 1 were not measured with the fix. Each group holds the same fixed shapes, so the
saving should repeat in every group. Taking 10.8 GB off route-s2's peaks of 46.3 GB in pass 0 and 46.8 GB in
pass 1 gives about 36 GB for a whole route at 14 threads, under the 40 GB target. Scaling those peaks by the
measured ratio instead gives 32 GB. Both figures are estimates. No whole route was run with the fix.

A whole route with the fix (run route-m2v) then ran on a copy of the same database whose grid had been
rebuilt the same way, with the flow's own route step on 14 threads and jemalloc preloaded. The machine's 16 GB
swap file stayed in place but was never touched: a monitor read ``SwapTotal - SwapFree`` every 15 s and it
stayed at 0.00 GB throughout.

.. code-block:: text

   [INFO DRT-0033] V1 shape region query size = 569092.
   [INFO DRT-0199]   Number of violations = 31525.
   [INFO DRT-0267] cpu time = 03:59:10, elapsed time = 00:20:12, memory = 5750.47 (MB), peak = 35477.41 (MB)
   [INFO DRT-0199]   Number of violations = 3572.
   [INFO DRT-0267] cpu time = 05:49:52, elapsed time = 00:29:33, memory = 5611.67 (MB), peak = 35815.37 (MB)

=====================  ==============  ==============  ====================
run (14 threads)       pass 0 peak     pass 1 peak     violations 0 / 1
=====================  ==============  ==============  ====================
route-s2               46.3 GB         46.8 GB         31,426 / 3,683
route-m2v              35.5 GB         35.8 GB         31,525 / 3,572
=====================  ==============  ==============  ====================

The line is now in ``flow/pdn.tcl``.

A scratch static-drop analysis did not by itself clear the fix. The analysis used ``analyze_power_grid`` at the slow
corner with default activity and default sources, and the kit's resistances stored in the database. M8 and
M9 have no resistance in the kit, so both were given M7's sheet resistance. Its absolute figures are far from
sign-off's, and only the difference between rows means anything:

=====================================  ============  ============  =============  ==============
grid (scratch analysis)                VDD worst     VSS worst     VDD average    median change
=====================================  ============  ============  =============  ==============
as built (ir-base, ir-regen)           66.4 mV       67.1 mV       2.31 mV
V1 pitch 0.108 um (ir-v1p108)          77.9 mV       72.7 mV       2.39 mV        +0.06 mV
V1 pitch 0.216 um (ir-v1p216)          79.1 mV       73.7 mV       2.40 mV        +0.08 mV
V1 pitch 0.54 um (ir-v1pitch)          79.8 mV       77.8 mV       2.26 mV        +0.14 mV
=====================================  ============  ============  =============  ==============

Almost every cell moves by a fraction of a millivolt. A few cells in the dense area south of the context
register files (x 128 to 135 um, y 157 to 160 um), which are ordinary XOR2x2 and OA21x2 cells, rise by 11 to
16 mV, and they rise nearly as much with 3 times fewer cuts as with 15 times fewer. A hand estimate gives
microvolts for cells of that size, so the rise may come from how the analysis attaches cells to the rails.
That was not settled there. The fix needed a sign-off ``ir`` check of a routed database built with it before it
could be adopted; route-m2v's sign-off gave it (see below). A pitch of 0.108 um removes two thirds of the
cuts (1.42 million remain) and gives almost the same rise in this analysis.

Runs
----

All runs used 8 threads, route-s2 excepted. The peaks are the process's ``VmHWM`` for each group.

=====================  ===========================================  ============  ============  ==========
run                    database (scratch copy of m2 grt)            group 1 peak  group 2 peak  stopped at
=====================  ===========================================  ============  ============  ==========
route-s2 (14 threads)  s2 as routed                                 > 30.9 GB     > 36.5 GB     complete
drt-mem-base           as built                                     34.5 GB       38.2 GB       50%
drt-mem-upper          no grid on M5 to M9, no V5 to V8             32.0 GB                     25%
drt-mem-v1pitch        V1 pitch 0.54 um (rebuilt grid)              23.7 GB                     25%
drt-mem-nov1           no V1 arrays                                 not run
drt-mem-noband         no M7 band obstructions                      not run
drt-mem-nostack        no V2 to V4 stacks                           not run
drt-mem-fewguides      guides kept on 1 net in 100                  not run
=====================  ===========================================  ============  ============  ==========

For route-s2 the figures are its log's readings at the 20% and 50% marks, since it had no monitor of its own.

Not run
-------

The heavy-job lock was held by another job's trunk routing from 16:03 to 17:28. drt-mem-v1pitch ran as soon as
the lock came free. drt-mem-nov1 was next in the queue, but another job took the lock first, and that run,
drt-mem-noband, drt-mem-nostack and drt-mem-fewguides were withdrawn. Their databases and the queue
(``bin/queue4.sh``) are in the scratch folder. The scratch grid analysis ran outside the lock, with an 8 GB
address-space cap. No run went through all of pass 0, and the fix was measured on the first group alone, so
the whole-route peak above is an estimate. The routing quality with the thinner V1 rows (violations, pin
access) was not checked beyond the first group, where the violation count is not yet reported.

Sign-off of the rebuilt grid
----------------------------

Sign-off's ``ir`` check of run m2v's repaired database, whose grid carries the 0.54 um V1 pitch, passes with
1.90% of drop on VDD and 1.78% on VSS against 2.5% (signoff-c2, with the cuts at the minimum pitch: 1.89% and
1.71%). The rise that the scratch analysis showed at a few cells does not appear in sign-off's figures.
