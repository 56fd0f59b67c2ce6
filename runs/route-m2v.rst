Whole route with the thinner V1 rows, and the ECO's delay cells (run m2v)
========================================================================

Variant ``m2v`` is a copy of the global route of run grt-collapse2 (variant ``m2``: place-s1's placement,
the clock tree with the gate collapse at 4 and slew sizing at the tree's own pins, global route with its
steps) whose power grid was ripped up and rebuilt with the current ``flow/pdn.tcl``, which puts the M1 to M2
rail vias at a 0.54 um cut pitch (``runs/drt-memory.rst``). The rebuilt grid differs from the original in its
V1 arrays alone. The flow's own steps then ran on it with 14 threads: ``make route-step`` (jemalloc
preloaded), the final report and GDS (``do-finish do-gds``), the ECO stage with ``RDOQ_ECO_MOVES="vt insert"``,
and sign-off beside the own checks. It is a stage-by-stage run, not a ``make signoff``: the placement and the
clock tree come from earlier commits, and the grid was rebuilt after global routing rather than at the
floorplan.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0033] V1 shape region query size = 569092.
   [INFO DRT-0199]   Number of violations = 31525.
   [INFO DRT-0267] cpu time = 03:59:10, elapsed time = 00:20:12, memory = 5750.47 (MB), peak = 35477.41 (MB)
   [INFO DRT-0199]   Number of violations = 3572.
   [INFO DRT-0267] cpu time = 05:49:52, elapsed time = 00:29:33, memory = 5611.67 (MB), peak = 35815.37 (MB)
   [INFO DRT-0267] cpu time = 16:41:34, elapsed time = 01:28:44, memory = 8221.70 (MB), peak = 35815.37 (MB)
   Elapsed time: 1:33:26[h:]min:sec. CPU time: user 61089.97 sys 1425.44 (1114%). Peak memory: 36674940KB.

The router converged to no violation after its seventh pass (31,525, 3,572, 2,181, 24, 14, 4, 0) in 89
minutes. Its peak was 35.8 GB (36.7 GB for the whole process), against 46.3 to 47.9 GB in every earlier whole
route. The machine's swap file was present but never touched: a monitor read the swap in use every 15 s and it
stayed at 0.00 GB from start to end.

ECO stage
---------

The routed database came to +7.9 ps of setup at the slow corner, so no cell went to SLVT. Hold was -0.0 ps at
the slow corner and -3.2 ps at the fast one. Three buffers were swapped to slower flavours. The insertion step
then gave 11 endpoints below its 5 ps margin one delay cell each, among them the two paths that failed hold in
signoff-c2's sign-off (the same placement):

.. code-block:: text

   [INFO FLW-0986] u_lane[0].u_rate_select.s4_gt_even_two[10]$_DFF_P_/SI: hold -0.0 to 14.2 ps, setup 443.8 ps, cells HB2xp67_ASAP7_75t_R
   [INFO FLW-0986] u_lane[1].u_front_end.skid_tail[1]$_DFFE_PP_/D: hold 0.7 to 12.5 ps, setup 456.9 ps, cells HB1xp67_ASAP7_75t_R
   [INFO FLW-0987] Insertion: 11 endpoints below 5 ps, 11 delay cells, hold WNS slow 5.0 fast 5.1
   [INFO FLW-0980] Route session: 164760 nets held as 2797634 special shapes and 278650 patches, 22 nets to route
   [INFO FLW-0984] Route session: 141 s, peak memory 8966 MB, 0 violations
   [INFO FLW-0969] ECO: 22 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 7.9 TNS 0.0, hold WNS 5.1 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 314.3 TNS 0.0, hold WNS 4.9 TNS 0.0

Only the 22 nets that the cells cut were routed again, in a session of their own with every other net held
as special wiring, and no other net's wires changed. The figures after the stage come from a fresh
extraction.

Sign-off
--------

The sign-off command ran on the repaired database with the locked limits beside it (``signoff run
signoff/rdoq.toml -D results=...m2v-eco -j 11``, not recorded in ``runs/signoff.csv``), with the pending
list of signoff-c2:

.. code-block:: text

   FAIL  routing      4 of 6 items passed, 1863 s
           fail rules/Corner_Spacing/M2: 1 ...: _010355_ and u_lane[1].u_rate_select.s3_cbf_rate[3] at 147.120 75.231 um
           fail rules/Corner_Spacing/M3: 1 ...: net16226 and scan_in[5] at 100.755 39.450 um
   FAIL  drc          3 of 5 items passed, 733 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (147.12, 75.23) in rdoq
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (100.75, 39.45) in rdoq
   FAIL  electrical   13 of 14 items passed: nothing fails under the pending row rdoq:electrical
   FAIL  slack        39 of 40 items passed: nothing fails under the pending row rdoq:slack
   PASS  ir, clocks, lvs, gatesim, crossings, equiv, coverage, mutants and 17 more
   SIGNOFF FAIL rdoq (not signed off): 25 passed; failed: routing, drc, slack, electrical

- Hold passes at every corner in both modes (+5.1 ps SS, +6.2 ps TT, +1.5 ps FF); setup passes (+7.9 ps).
  The two hold misses of signoff-c2 were mended by the ECO's delay cells.
- No data pin is over the slew limit. This database's global route still had the earlier steps after it
  (signoff-c2's), so the slew figure does not yet test the new repair after the last timing repair; run
  grt-n2 does, at global route.
- Static drop 1.90% (VDD) and 1.78% (VSS) against 2.5%, with the thinner V1 rows; power 79.99 mW.
- Both routing violations lie on nets that the ECO routed again: ``scan_in[5]``, whose port net now ends at a
  delay cell, and the net of the delay cell beside ``eco_hold_35737``. The route session routes them against
  the other nets held as special wiring, and its router counted no violation, so the router does not judge
  corner-to-corner spacing against that held wiring. Until this is mended the ECO stays in its swap-only mode
  by default.
- ``slack`` and ``electrical`` failed only because their pending rows had nothing left under them; the rows
  are removed.

Own checks (``make own-checks`` on the repaired database): scan, four-state reset and SLVT share (19.10%)
pass; skew passes at 63.5 ps SS, 41.0 TT and 38.2 FF (signoff-c2: 87.8 ps SS); the rules check misses on the
clock trunks (1,068 shapes on M1 to M4 beyond pin access, 34 nets on M7) and passes the M7 bands and the
padding.
