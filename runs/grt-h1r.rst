Global routing of the repaired clock tree
=========================================

Run ``grt-h1r`` took the repaired clock tree database of ``cts-h1r`` through ``make step STEP=do-5_1_grt
FLOW_VARIANT=h1r NUM_CORES=12 SKIP_INCREMENTAL_REPAIR=1`` at commit 9f175be. Timing repair at global route
was left out to fit the session, so the figures below are those of the clock tree stage seen with global
routing parasitics.

Congestion
----------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1115002        535262           48.01%             0 /  0 /  0
   M3             1534765        500599           32.62%             0 /  0 /  0
   M4             1184421        333692           28.17%             0 /  0 /  0
   M5             1200445         64717            5.39%             0 /  0 /  0
   M6              824844         97592           11.83%             0 /  0 /  0
   M7              622872           198            0.03%             0 /  0 /  0
   Total          6482349       1532060           23.63%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1142557 um
   [INFO GRT-0014] Routed nets: 167272

The 15,314 hold buffers added 1.7% of wire to the tree-only database of ``grt-h1t`` and raised M2 from
46.7% to 48.0%. The router again needed 11 extra iterations and ended without overflow. The stage took
11 min 3 s with 12 threads (``pin_access`` 359 s, ``global_route`` 217 s) and 4.7 GB.

The clock nets above the leaf level lie on M5 and M6 apart from pin access, as in ``grt-h1t``:

=============================  ======  ======  ======  ======  ======  ======
guide length (um)              M2      M3      M4      M5      M6      M7
=============================  ======  ======  ======  ======  ======  ======
nets to buffers                8       33      425     12,179  13,510  2
nets to clock gates            0       5       23      478     594     0
leaf nets                      19,680  20,872  7,072   183     61      0
=============================  ======  ======  ======  ======  ======  ======

Timing
------

Read back in a separate session at both corners with ``estimate_parasitics -global_routing``:

==================  ==================  ==================
global route        setup WNS / TNS     hold WNS / TNS
==================  ==================  ==================
SS                  -56.0 / -16,585 ps  -72.9 / -3,091 ps
FF                  +292.3 / 0          -49.3 / -12,818 ps
==================  ==================  ==================

.. code-block:: text

   u_lane[1].u_trellis.res_cost[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  1608.94 1664.96  -56.02 (VIOLATED)
   u_lane[0].u_trellis.g_state[3].u_state.path_metric[0]$_DFFE_PP_/D  1605.97 1661.17  -55.20 (VIOLATED)

Setup lost 34 ps against the placement estimate of the clock tree stage, on the trellis cost and path metric
registers. Hold is where the clock tree stage left it, with the bin feed's input paths worst.

Judgement
---------

Global routing is clean, but timing is not nearly met: setup misses by 56 ps and hold by 49 ps at FF and
73 ps at SS. Detailed routing was therefore not started on this database. The next run should repair timing
at global route (the stage default, ``SKIP_INCREMENTAL_REPAIR=0``) on a tree built with the macros' own clock
buffers, and needs the machine's memory for detailed routing (see ``route-trial``).
