make signoff of the current flow (signoff-r2)
=============================================

Commit bf74f4e was cloned into an empty folder beside the locked limits and built with one command, ``make
signoff``, on a machine with no swap (``/proc/meminfo`` logged every 30 s: swap total 0 throughout), from
synthesis to the repaired GDS, then the sign-off command beside the own checks, then the views and their
checks. Every flow stage ran on 14 threads and nothing else ran beside the flow stages. The command started at
09:22:09 UTC. Its figures are in ``runs/signoff.csv``, written by the run's ``--record``.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis and floorplan                 5.5 min     2.7 GB        143,835 cells
   placement                               14.5 min    2.2 GB        as in signoff-r1
   clock tree                              46.4 min    4.6 GB        group means 503.6 to 607.7 ps (ungated 513.6); after repair fast hold -12.4 ps
   global route with the steps after it    39.7 min    6.4 GB        setup -24.0 ps (one endpoint), hold +17.0/+10.0 ps, no slew, capacitance or fanout violation
   detailed route                          91.6 min    36.6 GB       violations 31295/3543/2307/33/4/4/0 after passes 0 to 6
   fill, final report, GDS                 10 min      6.4 GB
   ECO, report, GDS                        42 min      20.3 GB *     10 clock cell swaps, 13 delay cells, 32 nets routed again in three rounds
   sign-off beside the own checks          33 min                    SIGNOFF PASS (see below)

   * memory in use on the whole machine (30 s log); each route session of the ECO peaked at 8.3 to 9.5 GB

Every stage up to the final report gave the figures of signoff-r1, and ``6_final.def`` of the base variant is
the same file as signoff-r1's (equal SHA-1). Detailed routing took 9 minutes longer than in signoff-r1 with the
same passes and violations, and its peak of 36.6 GB (``/usr/bin/time`` of the stage) stays under 40 GB with no
swap; the machine's used memory peaked at 35.6 GB in the 30 s log.

ECO stage
---------

The stage read the routed parasitics and, once the clock was placed on the routed tree, the committed
constraints, so its port budgets refer to the register that the routed tree gives:

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 361.6 to 465.7 ps, skew 104.0 ps, mean 416.0 ps
   [INFO FLW-0973] Clock round 6: arrivals 385.0 to 452.7 ps, skew 67.7 ps, mean 417.8 ps
   [INFO FLW-0975] Clock balancing: 10 cells swapped
   [INFO FLW-0998] Port budgets of clk refer to u_lane[1].u_front_end.cd_q1e_ds[0]$_DFF_P_/CLK
   [INFO FLW-0987] Insertion: 13 endpoints below 5 ps, 13 delay cells, hold WNS slow 8.1 fast 2.3
   [WARNING FLW-0997] ECO: the route session at twice the spacing failed (...), routing at the default spacing
   [INFO FLW-0976] ECO: round 1, 5 rule markers on the rerouted nets, 5 held nets to route with them
   [INFO FLW-0976] ECO: round 2, 1 rule markers on the rerouted nets, 1 held nets to route with them
   [INFO FLW-0976] ECO: round 3, 0 rule markers on the rerouted nets, 0 held nets to route with them
   [INFO FLW-0969] ECO: 32 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 7.4 TNS 0.0, hold WNS 8.1 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 322.2 TNS 0.0, hold WNS 2.5 TNS 0.0

The repaired ``6_final.def`` and ``6_final.v`` are the same files as those of trial hr4 (equal SHA-1), so the
ECO stage of the commit repeats that trial exactly (``runs/eco-skew.rst``, ``runs/eco-drc.rst``). The stage
took 42 min with its report and GDS (hr5: 41 min).

Sign-off
--------

The run read the pending list of its commit (``check-rules`` alone, an own check), on 11 cores beside the own
checks, and recorded its figures:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 881 s
   PASS  clocks       16 of 16 items passed, 1525 s
   PASS  electrical   13 of 13 items passed, 875 s
   PASS  routing      5 of 5 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 940 s
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  ir           2 of 2 items passed, 986 s
   SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable because this run wrote ``runs/signoff.csv``. The figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r1
     - signoff-r2
   * - setup at SS, both modes
     - +7.4 ps
     - +7.4 ps (``u_lane[1].u_front_end.pd_d[3]`` to ``u_lane[1].u_rate_select.s3_gt_even_two[39]``)
   * - hold at SS / TT / FF
     - -6.8 / +1.5 / +1.2 ps
     - +6.0 / +5.8 / +2.5 ps (SS and TT on ``scan_in[4]`` to ``u_lane[0].u_front_end.beat[7]``, FF on
       ``u_lane[1].u_trellis.dec_q[7]`` to an index bank's ``wd_in[7]``)
   * - clock skew, sign-off's figure
     - not recorded
     - 64.2 ps
   * - clock pin slew at TT
     - 51.9 ps
     - 51.9 ps
   * - port skew of clk at SS
     - not recorded
     - 25.5 ps (at most 58.8)
   * - data slew, worst at SS
     - 0.2883 ns
     - 0.2883 ns (at most 0.32), no pin over
   * - static IR drop VDD / VSS
     - 1.90% / 1.78%
     - 1.90% / 1.78%
   * - power at TT, workload
     - 79.95 mW
     - 79.96 mW
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - cells, buffers and ties aside
     - 137,212
     - 137,212 (at most 150,000; 100,000 planned)

Own checks (``make own-checks`` on ``base-eco/6_final.odb``)
------------------------------------------------------------

.. code-block:: text

   check-scan    pass   8 chains of 2,355 to 2,356 flops flushed, 18,846 shifts, 0 misses
   check-xprop   pass   446 samples, 0 misses
   check-skew    pass   67.8 ps at SS, 51.3 ps at TT, 46.4 ps at FF (at most 80 ps)
   check-slvt    pass   19.11% of instances (31,734 of 166,064; at most 28%)
   check-rules   MISS   1,060 of 46,269 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 33 trunk nets with
                        wires on M7; M7 bands and padding pass (runs/rules-signoff-r2.rst)

``place-check`` and ``check-floorplan`` passed on the placed database. The rules check misses as in signoff-r1:
the ECO changes no trunk wire, and the three attempts to route the trunk nets in a pass of their own are in
``runs/trunk-route.rst``.

Views
-----

``make views check-views`` then built the six hand-off views from ``base-eco/6_final.odb`` in 9 min 54 s
(14:05:44 to 14:15:38 UTC, one OpenROAD session at a time), and both view checks passed by 14:22:

.. code-block:: text

   gds: PASS, every master is merged (209 with layout, 2 empty macro stubs)
   check_lef: PASS
   check_liberty: SS PASS, 96 figures within the tolerance
   check_liberty: TT PASS, 96 figures within the tolerance
   check_liberty: FF PASS, 96 figures within the tolerance

The abstract, netlists and Liberty models are the same files as those built from trial hr4's database (run
views-hr4); the SPEF and SDC differ only in their date line and the order of two derate lines. The command
ended at 14:22:22 UTC after 18,013 s (5 h 0 min 12 s) with status 2, because ``check-rules`` failed; its
``/usr/bin/time`` gives a peak of 36.6 GB and no swap. ``make check-views-bad``, run afterwards on the same
views, saw each view check fail on its altered view (three abstracts, and the SS model with 18 of 96 figures
out).

Release bars
------------

``signoff run signoff/rdoq.toml --release`` ran on the same database from the same checkout, after the run
above had written ``runs/signoff.csv``, on 12 cores beside the views (14:05 to 14:37 UTC, 1,894 s), with its
own output folder and without ``--record``:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending row ``check-rules`` keys one of the project's own checks, which the sign-off command does not
judge, so the release bars pass while that check misses.
