Detailed routing of grt-s1
==========================

Run ``route-s1`` routed the global-route database of ``grt-s1`` in detail with ``make route-step
DETAILED_ROUTE_END_ITERATION=1 NUM_CORES=14``, so the router ran its first two passes (0 and 1), with jemalloc
preloaded and nothing else on the machine. The pass limit was set before the run from the time left in the
session: the second pass of route-d2 had run four times slower than its first.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31718.
   [INFO DRT-0267] cpu time = 05:09:02, elapsed time = 00:23:24, memory = 5235.64 (MB), peak = 46303.61 (MB)
   [INFO DRT-0199]   Number of violations = 3551.
   [INFO DRT-0267] cpu time = 07:16:27, elapsed time = 00:32:50, memory = 5911.93 (MB), peak = 46760.56 (MB)

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
   CutSpcTbl            0      0      0    109      0     31      0     42      0      2
   EOL                  0    191     38      0     37      0      3      0      1      0
   Metal Spacing       38     47    602      0     45      0     11      0     16      0
   Recheck             12    464    304      0     29      0      0      0      0      0
   Short                0     92     67      0     35      0      1      0      2      0
   eolKeepOut           0   1056     93      0    170      0      9      0      3      0

===========================  ===============  ===============
                             route-d3         route-s1
===========================  ===============  ===============
layer reserves M2/M3/M4/up   0.25 flat        0.55/0.40/0.30/0.15
threads                      7                14
after pass 0                 42,769           31,718
pass 0 time                  41 min           23 min
after pass 1                 not run          3,551
whole step                   49 min           61 min
peak memory (process)        43.7 GB          47.9 GB
===========================  ===============  ===============

The second pass took 33 minutes and cut the violations by nine tenths, so the router converges on this
database; the routing is still not clean after two passes. The peak memory came within a gigabyte of the
machine's 48 GB: the next run should use 12 threads and leave room for further passes.
