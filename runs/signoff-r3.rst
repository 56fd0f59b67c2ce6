make signoff with the clock trunk route (signoff-r3)
====================================================

Commit 938f5eb was cloned into an empty folder beside the locked limits and built with one command, ``make
signoff``, on a machine with no swap (``/proc/meminfo`` logged every 30 s: swap total 0 throughout), from
synthesis to the repaired GDS, then the sign-off command beside the own checks, then the views and their
checks. It is the first ``make signoff`` with the clock trunk route on by default (``TRUNK_ROUTE = 1``) and
with the ECO's route session holding the other nets as routing blockages. Every flow stage ran on 14 threads
and nothing else ran beside it. The command started at 07:47:00 UTC. Its figures are in
``runs/signoff.csv``, written by the run's ``--record``.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis and floorplan                 5.4 min     2.7 GB        143,835 cells, as in signoff-r2
   placement                               13.5 min    2.1 GB        setup +0.23 ns at the placement estimate (place-check)
   clock tree                              37.5 min    4.5 GB        tree: slow hold -79.2 ps, fast hold -62.4 ps before repair
   global route with the steps after it    36.1 min    6.2 GB        setup -24.0 ps (one endpoint), hold +17.0/+10.0 ps, no slew, capacitance or fanout violation
   clock trunk route                       100.7 min   37.4 GB       see below
     escapes of the 5,061 trunk pins       18.1 min    19.1 GB       0 violations
     trunks on M5 and M6                   36.4 min    9.3 GB        1 violation left (the tree's double spacing beside a stub, see trunk-escape.rst)
     other nets around the held trunks     35.0 min    37.4 GB       violations 31799/3396/2145/45/6/6/0 after passes 0 to 6
     splice, rule-check step, judging      10.4 min                  7 markers, 2 signal nets routed again in one round, 0 markers left on them
   fill, final report, GDS                 10.6 min    6.2 GB
   ECO, report, GDS                        37.5 min    24.5 GB *     8 clock cell swaps, 35 delay cells, 72 nets routed again in two rounds
   sign-off beside the own checks          24 min                    SIGNOFF PASS (see below)

   * each route session's own peak; the machine's used memory peaked at 31.8 GB in the 30 s log during the stage

The global-route stage ended with the figures of signoff-r2 (setup -24.0 ps at one endpoint, hold +17.0 and +10.0
ps after its repair). The clock trunk route replaces the router's route of every net (91.6 min in signoff-r2). Its
trunk route on M5 and M6 left the same violation counts pass for pass as trunk-escape-1 (2179 down to 1), and its
held route the same as trunk-obs-1 (31799 down to 0); the peak of the whole run, 37.4 GB in the held route
(``DRT-0267``), stays under 40 GB with no swap, and the machine's free memory never fell below 10.3 GiB in the 30 s
log. The rule-check step found 7 markers, as in trunk-obs-1: one corner and one end-of-line marker between a signal
net and a trunk net, and five within single trunk nets where an escape's via stack meets its stub
(``runs/trunk-escape.rst``). With the other nets held as blockages, one round of routing the two signal nets again
left no marker on them (two rounds in trunk-obs-1):

.. code-block:: text

   trunk_clean: 7 markers on trunk nets, 2 signal nets in them, 1 corner gaps (198 s)
   trunk_clean: 2 signal nets routed again, no marker left on them (528 s)
   [INFO FLW-0976] Route mend: round 1, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   trunk_layers: PASS
   trunk_connected: 164986 routed nets extracted, 0 with pins cut off from their driver (0 pins)

ECO stage
---------

The ECO made the same changes as in run trunk-obs-1-eco2 on trunk-obs-1's database, and its route rounds
went the same way (``runs/eco-drc.rst``):

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 377.1 to 468.0 ps, skew 90.8 ps, mean 424.5 ps
   [INFO FLW-0973] Clock round 5: arrivals 391.9 to 460.2 ps, skew 68.3 ps, mean 425.2 ps
   [INFO FLW-0975] Clock balancing: 8 cells swapped
   [INFO FLW-0998] Port budgets of clk refer to u_lane[1].u_traceback.written_word[7]$_SDFFE_PN0P_/CLK
   [INFO FLW-0960] before: slow setup WNS 3.1 TNS 0.0, hold WNS -1.3 TNS -2.4
   [INFO FLW-0960] before: fast setup WNS 315.4 TNS 0.0, hold WNS -2.9 TNS -5.5
   [INFO FLW-0987] Insertion: 35 endpoints below 5 ps, 35 delay cells, hold WNS slow 11.3 fast 5.2
   [INFO FLW-0961] ECO: 37 cells changed master, 69 nets to route again
   [INFO FLW-0984] Route session: 436 s, peak memory 24452 MB, 4 violations, 4 of them on the routed nets
   [INFO FLW-0977] Route mend: round 1, route session marker: Lef58EolKeepOut on M2: eco_hold_net_26 and blockage
   [INFO FLW-0977] Route mend: round 1, route session marker: Lef58SpacingEndOfLine on M2: eco_hold_net_26 and blockage
   [INFO FLW-0977] Route mend: round 1, 3 held nets to route with the changed ones, 0 gaps freed
   [INFO FLW-0984] Route session: 397 s, peak memory 24430 MB, 0 violations, 0 of them on the routed nets
   [INFO FLW-0976] Route mend: round 2, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   [INFO FLW-0969] ECO: 72 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 6.3 TNS 0.0, hold WNS 11.3 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 315.4 TNS 0.0, hold WNS 5.2 TNS 0.0

The stage took 37.5 min with its report and GDS (42 min in signoff-r2).

Sign-off
--------

The run read the commit's empty pending list, on 11 cores beside the own checks, and recorded its figures:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        39 of 39 items passed, 632 s
   PASS  electrical   13 of 13 items passed, 619 s
   PASS  drc          3 of 3 items passed, 1031 s
   PASS  ir           2 of 2 items passed, 1047 s
   PASS  routing      5 of 5 items passed, 1112 s
   PASS  clocks       16 of 16 items passed, 1226 s
   PASS  rtl          6 of 6 items passed, 1420 s
   SIGNOFF PASS rdoq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clean checkout stood in a folder with no locked limits beside it, so the command compared no lock; every
other check that applies ran and passed. ``signoff run --only lock`` from a checkout beside the locked limits,
whose ``signoff/`` folder is the same as that of commit 938f5eb, then passed (``PASS lock 2 of 2 items
passed``, run lock-r3). ``record`` is not applicable because this run wrote ``runs/signoff.csv``. The
figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r2
     - signoff-r3
   * - setup at SS, both modes
     - +7.4 ps
     - +6.3 ps in the functional mode, +947.7 ps in shift (``u_lane[0].u_front_end.pd_copy`` to
       ``u_lane[0].u_rate_select.s3_sig_rate[152]``)
   * - hold at SS / TT / FF
     - +6.0 / +5.8 / +2.5 ps
     - +11.3 / +7.2 / +4.6 ps (SS and TT on ``u_lane[0].u_front_end.hold0_magnitude[14]`` to the scan
       input of flop ``_260722_``, FF on ``coef_data[21]`` to ``u_lane[0].u_front_end.skid_tail[21]``)
   * - clock skew, sign-off's figure
     - 64.2 ps
     - 64.3 ps
   * - clock pin slew at TT
     - 51.9 ps
     - 52.6 ps
   * - port skew of clk at SS
     - 25.5 ps
     - 31.8 ps (at most 58.8)
   * - data slew, worst at SS
     - 0.2883 ns
     - 0.2903 ns (at most 0.32), no pin over
   * - static IR drop VDD / VSS
     - 1.90% / 1.78%
     - 1.90% / 1.78%
   * - power at TT, workload
     - 79.96 mW
     - 79.98 mW
   * - router and DRC violations
     - 0 and 0
     - 0 and 0 (the deck drew 103 of the 513 windows)
   * - wire length
     - 893,103 um
     - 895,874 um
   * - cells, buffers and ties aside
     - 137,212
     - 137,212 (at most 150,000; 100,000 planned)

Own checks
----------

``place-check`` and ``check-floorplan`` (0 misses) passed on the placed database, and ``make own-checks`` on
``base-eco/6_final.odb``:

.. code-block:: text

   check-scan    pass   8 chains of 2,355 to 2,356 flops flushed, 18,846 shifts, 0 misses
   check-xprop   pass   446 samples, 0 misses
   check-skew    pass   68.3 ps at SS, 49.9 ps at TT, 41.8 ps at FF (at most 80 ps)
   check-slvt    pass   19.12% of instances (31,759 of 166,086; at most 28%)
   check-rules   pass   0 of 45,426 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 0 trunk nets with
                        wires above M6, 0 shapes in the reserved M7 bands, padding kept at 3,248 cells
                        (runs/rules-signoff-r3.rst)

This is the first ``make signoff`` in which every own check passes.

Views
-----

``make views check-views`` then built the hand-off views from ``base-eco/6_final.odb`` in 10 min 44 s
(12:13:59 to 12:24:43 UTC, one OpenROAD session at a time), and both view checks passed:

.. code-block:: text

   gds: PASS, every master is merged (209 with layout, 2 empty macro stubs)
   check_lef: PASS
   check_liberty: SS PASS, 96 figures within the tolerance
   check_liberty: TT PASS, 96 figures within the tolerance
   check_liberty: FF PASS, 96 figures within the tolerance

The tables of the *Halimede RDOQ integration notes* were measured on signoff-r2's views and were not measured
again on these. ``make check-views-bad`` was not run on these views.

The command ended at 12:32:36 UTC after 4 h 45 min 36 s with status 0, 14 min less than signoff-r2: the trunk
route took 9 min longer than signoff-r2's detailed route, and the clock tree (8.9 min), global route (3.6 min),
ECO (4.5 min) and sign-off (9 min) took less, on the same machine type with nothing else running.

Release bars
------------

``signoff run signoff/rdoq.toml --release`` ran on the same database from a checkout beside the locked limits
(same ``signoff/`` folder, with the ``runs/signoff.csv`` that this run wrote), on 12 cores beside the views
(12:18:59 to 12:42:21 UTC, 1,402 s), with its own output folder and without ``--record`` (run release-r3):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
