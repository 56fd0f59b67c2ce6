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

Sign-off of route-s1
--------------------

The database went through fill, the final report and GDS (``make step STEP="do-finish do-gds"``), and then through
the whole ``signoff run signoff/rdoq.toml -D results=build/flow/results/asap7/rdoq/s1 --record -j 12`` in both
modes, recorded in ``runs/signoff.csv``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 742 s
   PASS  ir           2 of 2 items passed, 1270 s
   OPEN  slack        37 of 39 items passed, 986 s
         fail hold/func/FF: -0.000267 ns (at least 0), scan_in[1] to u_rate_table.g_copy[0].g_group[22].group_rates[16]$_DFF_P_/SI
   OPEN  clocks       14 of 16 items passed, 1725 s
         fail slew/func/TT: 61.1 ps (at most 60), u_lane[1].u_traceback.index_slot[3][15]$_DFFE_PP_/CLK; 1 of 18847 pins over
   SIGNOFF OPEN rdoq (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

=========================  ========================  ========================
sign-off item              route-d3                  route-s1
=========================  ========================  ========================
setup, worst               -26.6 ps func SS          +7.9 ps
hold, worst                -297.8 ps shift SS        -0.27 ps func FF
static drop VDD / VSS      8.34% / 7.78%             1.89% / 1.71%
clock pins over 60 ps TT   44, worst 99.1 ps         1, 61.1 ps
data pins over 0.32 ns     34, worst 0.3456 ns       33, worst 0.3524 ns
router markers             42,769 (flow)             2,659 (checker)
traced shorts (lvs)        3,448                     103 in the GDS
gate-level simulation      apb fails                 passes
=========================  ========================  ========================

The pending list the run read still had route-d3's rows; it was brought up to date from this run afterwards. The
project's own checks on the same database: scan shift simulation, four-state reset simulation and SLVT share
(18.80%) pass; core skew 86.4 ps at SS against 80 (62.7 TT, 50.9 FF) and the rules check (1,060 clock trunk shapes
on M1 to M4 beyond pin access, 33 trunk nets above M6, no wire in the M7 bands, padding kept) miss.
