Detailed routing of grt-r1
==========================

Three runs of detailed routing started from the global-route database of ``grt-r1`` (commit b3d0668 and
later, ``make step STEP=do-5_2_route``), each alone on the machine apart from the short trials named.

drt-r1: glibc's allocator, 8 threads
------------------------------------

Pin access took about 8 minutes; the first pass then grew in memory without giving any back:

.. code-block:: text

   Completing 10% with 0 violations.     elapsed time = 00:02:17, memory = 17609.04 (MB).
   Completing 20% with 0 violations.     elapsed time = 00:03:58, memory = 29248.54 (MB).

With 13 GB of the machine's 48 GB left and about 11 GB more taken every 10%, the run was stopped.

route-d2: jemalloc, 7 threads
-----------------------------

A copy of the same database was routed with Debian's ``libjemalloc2`` preloaded (variant ``d2``), beside a
copy under glibc with ``MALLOC_ARENA_MAX=2`` (variant ``d1``), which was still in pin access when it was
stopped to leave the memory to ``d2``. Under jemalloc the first pass gave memory back between its batches:

.. code-block:: text

   Completing 10% with 0 violations.       elapsed time = 00:02:20, memory = 16445.14 (MB).
   Completing 20% with 0 violations.       elapsed time = 00:04:00, memory = 27509.07 (MB).
   Completing 30% with 8844 violations.    elapsed time = 00:06:29, memory = 11185.00 (MB).
   Completing 70% with 17807 violations.   elapsed time = 00:22:53, memory = 35487.50 (MB).
   [INFO DRT-0199]   Number of violations = 42769.
   [INFO DRT-0267] cpu time = 04:25:45, elapsed time = 00:39:02, memory = 5059.62 (MB), peak = 42726.13 (MB)

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    423      0    112      0     87      0     38      0
   EOL                  0      0   2532      0    467      0    261      0     11      0     11      0      4
   Metal Spacing      180      0   1206      0   2835      0    372      0    113      0    152      0     24
   Recheck             24      0   6144      0   4144      0    928      0    148      0     44      0      2
   Short                0      1   4687    156    969     33    327     28     87     19    199      4      3
   eolKeepOut           0      0  13089      0   1640      0   1154      0     48      0     48      0     15

The second pass reroutes every net as the first did, and ran about four times slower: 20% after 13 minutes at
37.9 GB. The memory guard of the run stopped it there with 4 GB left. The Makefile now runs every stage after
placement with jemalloc preloaded.

Most of the first pass's violations lie on M2 (end-of-line keep-out, shorts and spacing), the layer that
global routing filled to 49.5%.

route-d3: the first pass alone
------------------------------

Converging would take several more passes of an hour or more each, longer than the session had left, so the
routing was run again from the same database with the passes limited, to take a routed but unclean database
through fill, GDS and sign-off. The first attempt passed ``DETAILED_ROUTE_END_ITERATION=1``, which the router
reads as the last pass to run, not the number of passes: it finished the first pass, went on into the second,
and was stopped there. The second attempt passes ``DETAILED_ROUTE_END_ITERATION=0`` and runs the first pass
alone (variant ``d3``).
