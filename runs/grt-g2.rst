Global-route layer reserves (grt-g2)
====================================

The first router pass of route-d3 left 42,769 violations, 13,089 of them end-of-line keep-out and 4,687 shorts on
M2, which global routing had filled to 49.5% with a flat reserve of 0.25 on M2 to M7, while M5 and M7 stayed
nearly empty. Run ``grt-g2`` routed the same clock-tree database (``cts-r1``) globally with larger reserves on the
low layers (M2 0.55, M3 0.40, M4 0.30, M5 to M7 0.15), without timing repair (``SKIP_INCREMENTAL_REPAIR=1``),
and then ran the detailed router on it until the first pass was 30% done, for comparison with route-d3 at the
same point. Both used 7 router threads.

.. code-block:: text

   Layer   grt-r1 demand  usage    grt-g2 demand  usage
   M2           529224   49.52%         341809   57.83%
   M3           506404   34.21%         447762   39.49%
   M4           330304   28.97%         430287   42.20%
   M5            66299    5.72%         129058    9.91%
   M6            95331   11.98%         178466   19.68%
   M7              490    0.08%            420    0.06%
   wirelength  1139521 um                1142648 um       no overflow in either

==================================  ============  ============
first router pass                   route-d3      grt-g2
==================================  ============  ============
violations at 30%                   8,844         5,450
time to 30%                         6 min 59 s    6 min 19 s
memory at 20%                       27.5 GB       27.2 GB
==================================  ============  ============

M2 demand fell by a third at the cost of 0.3% more wire, and the router's violations at the same point fell by
38%. The trial was stopped at 30% to free the machine for the next full run, so its final count is not known.
The reserves are now the flow's settings. M7 still takes almost no signal wire: the global router prefers the
lower layers wherever they have room.

Router threads
--------------

The same first pass was started again with 14 threads (``g2t``), beside the clock stage of the next run. It
reached the same counts sooner and with about the same memory, so the router's memory follows its batches of
work rather than its thread count:

========  =====================  =====================
point     7 threads              14 threads
========  =====================  =====================
10%       2 min 11 s, 16.4 GB    1 min 23 s, 17.8 GB
20%       3 min 47 s, 27.2 GB    2 min 20 s, 28.8 GB
30%       6 min 19 s, 5,450      3 min 53 s, 5,450
40%       not reached            6 min 14 s, 26.4 GB
========  =====================  =====================

The memory guard stopped it at 40%, when the machine had 6 GB left beside the clock stage.
