Detailed routing of grt-mend11 (route-s2)
==========================================

Variant ``s2`` is grt-s1's clock-tree and global-route database after the steps that now end the global-route
stage (run grt-mend 11: data slew repaired 20% below the limit, one scan port link delayed, setup and hold
repaired again). Run ``route-s2`` routed it in detail with ``make route-step FLOW_VARIANT=s2 NUM_CORES=14
DETAILED_ROUTE_END_ITERATION=14``, jemalloc preloaded and nothing else running, and the router stopped on its own
after pass 6 with no violation left.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31426.
   [INFO DRT-0267] cpu time = 05:15:29, elapsed time = 00:23:53, memory = 5188.38 (MB), peak = 46324.73 (MB)
   [INFO DRT-0199]   Number of violations = 3683.
   [INFO DRT-0267] cpu time = 06:58:46, elapsed time = 00:31:25, memory = 5905.27 (MB), peak = 46815.07 (MB)
   [INFO DRT-0199]   Number of violations = 2309.
   [INFO DRT-0267] cpu time = 05:10:44, elapsed time = 00:23:13, memory = 5427.63 (MB), peak = 46815.07 (MB)
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0267] cpu time = 02:57:23, elapsed time = 00:13:30, memory = 8592.32 (MB), peak = 46815.07 (MB)
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 21:41:45, elapsed time = 01:39:57, memory = 9854.88 (MB), peak = 46815.07 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:45:22[h:]min:sec. CPU time: user 79802.31 sys 1891.55 (1292%). Peak memory: 47938636KB.

==============  ==========  ==========  ===========
pass            violations  time        peak (GB)
==============  ==========  ==========  ===========
0               31,426      23.9 min    46.3
1               3,683       31.4 min    46.8
2               2,309       23.2 min    46.8
3               36          13.5 min
4 to 5          5           2.5 min
6               0           5.3 min
whole step                  105 min     47.9 (process)
==============  ==========  ==========  ===========

Wire: 893,428 um, of it M2 179,111, M3 269,013, M4 271,445, M5 70,927, M6 102,476 and M7 454 um.

Memory
------

Within each pass the router's memory rises from about 5 GB to 46 GB and falls again four times, once for each
quarter of its work regions; the process peaked at 43.7 GB with 7 threads (route-d3) and 47.9 GB with 14 (route-s1). A first
attempt of this run was stopped at 20% of pass 1 by a watch that ends a run when the kernel's available memory
reads below 1 GB (it read 0 GB); whether the router would have run out is not known. A 16 GB swap file was then
added to the machine outside the repository, the watch was set to count free swap too, and the run was
repeated the same way. The available memory again read 0 GB at the peaks of passes 0 and 1, yet no page was
swapped out (``pswpout`` 0 in ``/proc/vmstat`` after the run). A machine with 48 GB and no swap can lose this
step at its peak.
