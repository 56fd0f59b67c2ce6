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

Sign-off of route-s2
--------------------

The database went through fill, the final report and GDS (``make step STEP="do-finish do-gds"``, 13 min) and
then through the whole ``signoff run signoff/rdoq.toml -D results=build/flow/results/asap7/rdoq/s2 --record
-j 10`` in both modes (45 min):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1044 s
   PASS  electrical   13 of 13 items passed, 1069 s
   OPEN  slack        36 of 39 items passed, 1080 s
         fail setup/func/SS: -0.008174 ns (at least 0), u_lane[1].u_front_end.pd_copy$_DFF_P_/QN to u_lane[1].u_rate_select.s3_sig_rate[76]$_DFF_P_/D; 3 of 38788 endpoints miss, by 0.01379 ns in all
         fail hold/func/FF: -0.000169 ns (at least 0), u_lane[0].u_trellis.dec_n[3]$_DFF_P_/QN to u_lane[0].u_traceback.g_bank[1].u_index_bank.u_ram/addr_in[1]; 1 of 38740 endpoints miss, by 0.000169 ns in all
   PASS  drc          3 of 3 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 1419 s
   OPEN  clocks       14 of 16 items passed, 1899 s
         fail slew/func/TT: 61.868 ps (at most 60), u_rate_table.g_copy[0].g_group[2].group_rates[43]$_DFF_P_/CLK; 5 of 18847 pins over
   PASS  routing      5 of 5 items passed, 2674 s
   SIGNOFF OPEN rdoq (not signed off): 26 passed; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ========================  ========================
sign-off item              route-s1                  route-s2
=========================  ========================  ========================
routing, drc, lvs          open (2,659 markers)      pass
setup, worst               +7.9 ps                   -8.2 ps func SS (3 endpoints)
hold, worst                -0.27 ps func FF          -0.17 ps func FF (1 endpoint)
clock pins over 60 ps TT   1, 61.1 ps                5, 61.9 ps
data pins over 0.32 ns     33, worst 0.3524 ns       none
static drop VDD / VSS      1.89% / 1.71%             1.89% / 1.71%
power at TT (workload)     80.0 mW                   80.0 mW
=========================  ========================  ========================

The data slew repair ahead of routing buffered the net of ``u_lane[1].u_front_end.pd_copy``, which selects the
rate copy for the whole rate select, and its three slowest endpoints came out 8.2 ps short. The hold miss is a
macro address pin, whose Liberty hold is 50 ps at every corner. Both are within reach of threshold-voltage swaps,
which keep every footprint and wire; see *ECO* below.

ECO (eco-s2)
------------

``make eco-step FLOW_VARIANT=s2 RDOQ_ECO_MOVES=vt RDOQ_ECO_SETUP_MARGIN=5`` reads route-s2's final database and
its SPEF at both corners and swaps threshold-voltage flavours only, so no footprint, pin or wire changes and the
router does not run; the result is flow variant ``s2-eco``, with its own final report and GDS.

.. code-block:: text

   [INFO FLW-0960] before: slow setup WNS -8.2 TNS -13.8, hold WNS 1.8 TNS 0.0
   [INFO FLW-0960] before: fast setup WNS 318.8 TNS 0.0, hold WNS -0.2 TNS -0.2
   [INFO FLW-0966] VT round 1: 20 paths below 5 ps, 25 cells swapped to SLVT, slow setup WNS 9.4
   [INFO FLW-0966] VT round 2: 0 paths below 5 ps, 0 cells swapped to SLVT, slow setup WNS 9.4
   [INFO FLW-0967] place14953: BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_R for hold -0.2 ps
   [INFO FLW-0968] VT hold round 1: 1 paths below 2 ps, 1 cells swapped, fast hold WNS 2.8
   [INFO FLW-0961] ECO: 26 cells changed master, 0 nets to route again
   [INFO FLW-0963] ECO: nothing to repair, the routed wires are kept
   [INFO FLW-0960] after: slow setup WNS 9.4 TNS 0.0, hold WNS 1.8 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 318.8 TNS 0.0, hold WNS 2.8 TNS 0.0

Runs that did not stay: eco-vt2 was stopped to add the hold swaps; eco-vt1 and eco-vt3 stopped with a segmentation fault, the first in ``repair_timing
-sequence vt_swap`` and the second while a round swapped cells on the paths it was still reading (each round
now lists its swaps first). Eco-vt4 gave the same swaps, but it had extracted parasitics before writing the
database, and sign-off's lvs of its GDS found 11 router shapes of the database missing (``gds/wires``); the
stage now reads the final stage's SPEF and extracts only after writing.

Sign-off of eco-s2
~~~~~~~~~~~~~~~~~~

``signoff run signoff/rdoq.toml -D results=build/flow/results/asap7/rdoq/s2-eco --record -j 11`` in both modes
(41 min), recorded in ``runs/signoff.csv``. The pending list that the run read had the keys it has now (the
clock slew row, and the own checks' skew and rules rows); their figures were written in from this run
afterwards.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 815 s
   PASS  electrical   13 of 13 items passed, 977 s
   PASS  slack        39 of 39 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1309 s
   OPEN  clocks       14 of 16 items passed, 1723 s
         fail slew/func/TT: 61.868 ps (at most 60), u_rate_table.g_copy[0].g_group[2].group_rates[43]$_DFF_P_/CLK; 5 of 18847 pins over
   PASS  routing      5 of 5 items passed, 2437 s
   SIGNOFF OPEN rdoq (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst setup +9.372 ps (func SS, ``u_lane[1].u_front_end.pd_copy`` to the rate select), worst hold +1.836 ps
(func SS) and +2.758 ps (FF). The own checks on the same database (``make own-checks FLOW_VARIANT=s2-eco``):
scan shift simulation, four-state reset simulation and SLVT share (18.90%) pass; core skew 89.0 ps at SS
against 80 (62.1 TT, 49.1 FF) and the rules check (``runs/rules-eco-s2.rst``: 1,056 clock trunk shapes on M1
to M4 beyond pin access, 39 trunk nets on M7; no wire in the M7 bands; padding kept) miss.
