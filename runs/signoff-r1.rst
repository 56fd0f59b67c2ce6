Release 1.0 make signoff (signoff-r1)
=====================================

Commit b502353 was cloned into an empty folder beside the locked limits and built with one command, ``make
signoff``, on a machine with no swap (``swapon --show`` empty, the earlier swap file removed), from synthesis
to the repaired GDS, then the sign-off command, the own checks and the views. Every flow stage ran on 14
threads. Beside it ran trunk routing trials on 6 threads and ECO route session trials on 6 threads, all of
them stopped before detailed routing began, and nothing ran beside detailed routing. The command started at
22:10:50 UTC.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis and floorplan                 4 min       2.7 GB        143,835 cells
   placement                               16 min      2.2 GB        utilization 53%
   clock tree                              45.6 min    4.6 GB        group means 503.6 to 607.7 ps (ungated 513.6); after repair setup -38.5 ps, hold +8.0 SS, -12.4 FF
   global route with the steps after it    39.7 min    6.3 GB        setup -24.0 ps (one endpoint), hold +17.0/+10.0 ps, no slew, capacitance or fanout violation
   detailed route                          82.5 min    36.6 GB       violations 31295/3543/2307/33/4/4/0 after passes 0 to 6
   fill, final report                      8.5 min     6.4 GB        setup +7.4 ps at SS
   ECO, report, GDS                        22 min      10.8 GB       10 delay cells, 20 nets routed again; setup +7.4 ps, hold +11.6 SS, +2.5 FF
   sign-off beside the own checks          31 min                    SIGNOFF FAIL (see below)

Detailed routing ended at 01:19 UTC. Its peak of 36.6 GB (``/usr/bin/time``) stays under 40 GB with no swap.

ECO stage
---------

No path was below the 5 ps setup margin and no cell needed a Vt swap. Ten endpoints below the 5 ps hold margin
got one delay cell each. The route session with twice the minimum spacing for the 20 nets (``runs/eco-spacing.rst``)
ended with 3 shorts on M2 after fifteen passes, so the stage routed the nets again at the default spacing, as
designed, and that session ended clean:

.. code-block:: text

   [INFO FLW-0987] Insertion: 10 endpoints below 5 ps, 10 delay cells, hold WNS slow 11.6 fast 2.3
   [WARNING FLW-0997] ECO: the route session at twice the spacing failed (log .../7_eco_route.log.wide), routing at the default spacing
   [INFO FLW-0984] Route session: 160 s, peak memory 8365 MB, 0 violations
   [INFO FLW-0969] ECO: 20 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 7.4 TNS 0.0, hold WNS 11.6 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 303.0 TNS 0.0, hold WNS 2.5 TNS 0.0

Sign-off
--------

The run read the pending list of its commit (rows ``rdoq:routing``, ``rdoq:drc`` and ``check-rules``) and
recorded its figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL rdoq (not signed off): 25 passed; failed: routing, drc, slack; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

   FAIL  drc          fail pending/*: nothing fails under the pending row rdoq:drc: remove the row
   FAIL  routing      fail pending/*: nothing fails under the pending row rdoq:routing: remove the row
   FAIL  slack        fail hold/func/SS: -0.006829 ns (at least 0), scan_in[4] to u_lane[0].u_front_end.beat[7]$_SDFFE_PN0P_/SI
                      fail hold/shift/SS: -0.006829 ns (at least 0), the same path

- routing and drc: no violation, so the ECO's delay cells left no corner-to-corner marker in the windows that
  the deck drew (103 of 513). Both fail only because the pending rows of the commit had nothing under them.
- slack: setup is met in both modes at every corner (+7.4 ps at SS). Hold is met at TT (+1.5 ps) and FF
  (+1.2 ps) and misses by 6.8 ps at SS on one scan input path, in both modes.
- clocks, electrical, ir, power, lvs, gatesim, equiv and the rest: pass. IR drop 1.90% of VDD, power 79.95 mW,
  clock pin slew at most 51.9 ps.

The hold miss comes from the port budget. The constraints give each input its delay from the register
nearest the mean clock arrival (the sign-off helper's ``at_mean_arrival``). Sign-off resolves that on the
routed tree and picks ``u_rate_table.g_copy[0].g_group[10].group_rates[76]`` (434.8 ps at SS), while the
flow resolved it when the tree was built and keeps ``u_context_store.g_shadow[127].entry[0]`` in every later
SDC, the ECO's too. The capture flop's clock arrives at 502.3 ps, so the port path (the scan_in buffer and
its wire, 72.7 ps) misses by 6.8 ps against sign-off's reference, while the ECO saw no hold miss below its
margin. The ECO stage must source the committed constraints on the routed database, so that its port budgets
follow the same register as sign-off's.

Own checks (``make own-checks`` on ``base-eco/6_final.odb``)
------------------------------------------------------------

.. code-block:: text

   check-scan    pass   8 chains of 2,355 to 2,356 flops flushed, 0 misses
   check-xprop   pass   446 samples, 0 misses
   check-skew    MISS   104.0 ps at SS against 80 (75.4 ps TT, 59.9 ps FF); earliest
                        u_lane[1].u_traceback.index_slot[3][15], latest u_lane[0].u_front_end.hold0_fields[3]
   check-slvt    pass   19.11% of instances (at most 28%)
   check-rules   MISS   1,060 of 46,269 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 33 trunk nets with
                        wires on M7; M7 bands and padding pass (runs/rules-signoff-r1.rst)

The skew miss follows from the clock tree. With the gate collapse off (the default since run n1), the latest
gated groups reach 607.7 ps at the tree stage against an ungated mean of 513.6 ps, as in trial cts-n1x on the
same placement. Run m2v, with the collapse on, measured 63.5 ps routed, but on this placement the collapse
loaded an ICGx1 beyond the slew limit on global routes (run n1).

Views
-----

``make views check-views`` then built the six hand-off views from ``base-eco/6_final.odb`` in 9 min
(02:23:13 to 02:32:12 UTC, one OpenROAD session at a time), and both view checks passed by 02:38:

.. code-block:: text

   gds: PASS, every master is merged (205 with layout, 2 empty macro stubs)
   check_lef: PASS
   check_liberty: SS PASS, 96 figures within the tolerance
   check_liberty: TT PASS, 96 figures within the tolerance
   check_liberty: FF PASS, 96 figures within the tolerance

The command ended at 02:38:36 UTC with status 2, after 16,066 s (4 h 27 min 46 s), because sign-off and two
own checks failed.

Release bars
------------

``signoff run signoff/rdoq.toml --release`` ran on the release database (``base-eco`` of run signoff-r1)
from the repository with the pending list brought up to date after that run (rows ``rdoq:slack``,
``check-skew`` and ``check-rules``), on 12 cores in 1,714 s, with its own output folder and without
``--record``:

.. code-block:: text

   SIGNOFF FAIL rdoq (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt,
   levels, faults

Under the release bars a pending row does not excuse a failure, so ``slack`` fails on the hold miss of
``scan_in[4]`` (-6.8 ps at SS). With the stale rows gone, ``routing`` and ``drc`` pass, and ``record``
finds the run's figures equal to ``runs/signoff.csv``. Release 1.0 therefore does not pass its release bars.
