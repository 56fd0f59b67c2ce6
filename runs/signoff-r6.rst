Make signoff of the H.266 repair with the trunk mend (signoff-r6)
=================================================================

Run signoff-r5 failed sign-off on one corner-spacing marker on M5 between two clock trunk nets
(``runs/signoff-r5.rst``). Its routed databases were not kept. This run is ``make signoff`` in a new checkout
beside the locked limits, with a build folder that holds signoff-r4's databases through global routing and
its pin escapes, kept outside the checkout since that run. The checkout was laid anew, so its files were dated
before the build's and the build's kept their order; the flow's inputs of synthesis to global routing, and
the escape step's scripts, have the same content as in signoff-r4 (``git diff da540f2`` is empty for
``rtl``, ``constraints``, ``design.json``, ``flow/config.mk`` and ``flow/*.tcl`` at 442f790). Make found those
stages up to date, and the trunk steps kept the escapes. Every flow stage ran on 14 threads on a machine with
no swap (15 cores, Xeon at 2.0 GHz, 48,327 MB), from 10:03:51 UTC.

The run went in three parts on one build folder:

1. At commit 442f790 (the flow of signoff-r5), the M5/M6 trunk route ran again. It was stopped when the
   route was written, at 11:39, so that the new steps could run on it.
2. At commit 8d6976c, the new check found the two markers between trunk nets that signoff-r5's rule-check
   step had listed, and its mend stopped on the corner: both nets' escape metal touches it.
3. At commit ae2bb5d, which mends a marker between two stubs by cutting one back, the steps ran on from the
   kept trunk route at 14:37, through the held route and the final stage, and were stopped at the start of
   the ECO. Commit 6a1d9fb later folded three copies of code in the mend scripts into two procedures; it was
   run by hand on copies of this run's trunk route, with the same mend and check output, not in this part.
4. At commit f80004a, in a later session, ``make signoff`` ran on from the ECO in the same checkout and build
   folder, from 17:20:12 UTC, on 14 threads with nothing else running beside the flow stages. The checkout's
   files were dated before the build's again, so make found everything through ``6_final.odb`` up to date
   (``make -n signoff`` started at the ECO step). Between ae2bb5d and f80004a, only ``flow/eco_route.tcl``
   and three trunk scripts changed among the flow's files (the refactor of 6a1d9fb); the trunk steps of
   parts 1 to 3 therefore ran the earlier text of those procedures, and the ECO's route session ran the new
   one. Before sign-off began, the routing row was taken out of the checkout's ``signoff/pending``, so that
   sign-off read an empty pending list; the commit that records this run empties it too.

Trunk route on M5 and M6
------------------------

The route took 95.5 min (84.5 in signoff-r5; a 15-minute test of the new check on 4 threads ran beside it)
at a peak of 9.4 GB, with the violations after passes 0 to 11 exactly as in signoff-r5:
2313/331/178/66/40/31/31/2/2/1/1/0.

Markers between trunk nets
--------------------------

The check joins the escapes and the trunk routes, as the held route takes them, and checks the whole die in
4 x 3 tiles with the router's rule check while only the trunk nets are routed. Its first round found 29
markers, two of them between trunk nets, the same two as signoff-r5's rule-check step after the held route:

.. code-block:: text

   trunk_between: Lef58EolKeepOut on M5 at (39.1920, 99.7550) - (39.2160, 99.7550): clknet_2_3_0_u_rate_table.g_copy\[1\].g_group\[10\].group_clk and clknet_3_5_0_u_rate_table.g_copy\[1\].g_group\[23\].group_clk
   trunk_between: Corner Spacing on M5 at (17.4480, 156.3330) - (17.4720, 156.3630): clknet_leaf_10_clk and delaynet_54_clk
   trunk_between: 29 markers, 2 of them between trunk nets (220 s)

The corner is the one that sign-off reported in signoff-r5. It lies between two stubs that the escape step
placed on beside M5 tracks, ``delaynet_54_clk``'s at 17.424 to 17.448 um across and 156.237 to 156.333 um
along the track, and ``clknet_leaf_10_clk``'s at 17.472 to 17.496 and 156.363 to 156.459: 24 nm apart across
and 30 nm along, 38.4 nm on the diagonal, where the technology LEF's M5 corner spacing asks for 40 nm. The
escape step keeps an end gap between stubs on one track, and on the tracks beside a net with a non-default
rule, but lets other stubs run side by side on beside tracks without a look at their ends. The escape route
and the trunk route each took the stubs as fixed pins and ended with no violation.

The mend (``flow/trunk/trunk_mend.tcl``) routed ``clknet_2_3_0_u_rate_table.g_copy[1].g_group[10].group_clk``
again on M5 and M6, in a route session of 33 s with the 1,327 other trunk nets held as 71,302 blockage shapes
and 1,430 patches, and cut ``clknet_leaf_10_clk``'s stub back to 156.373 um, where no other M5 metal of the
net lies, so that its end is 40 nm from the other stub:

.. code-block:: text

   trunk_mend: Lef58EolKeepOut on M5 at 39192 99755 39216 99755: route clknet_2_3_0_u_rate_table.g_copy\[1\].g_group\[10\].group_clk again, keep clknet_3_5_0_u_rate_table.g_copy\[1\].g_group\[23\].group_clk
   trunk_mend: Corner Spacing on M5 at 17448 156333 17472 156363 between stubs: cut the stub of clknet_leaf_10_clk, escape trunk_escape_3848, to 17472 156373 17496 156459
   [INFO FLW-0984] Route session: 33 s, peak memory 2641 MB, 0 violations, 0 of them on the routed nets

The second round found 27 markers and none between trunk nets (``trunk_between: 27 markers, 0 of them between
trunk nets (227 s)``), and ``trunk_layers`` and ``trunk_connected`` passed on the joined wiring (1,328 trunk
nets, no pin cut off from its driver). Each of the 27 markers names one trunk net alone (20 end-of-line
keep-out, 3 metal spacing, 3 minimum width, 1 end-of-line spacing); the rule-check step after the held route
judges the whole die again.

Held route and after
--------------------

The other nets were routed around the held trunk wiring in 74.8 min (the router's own 67.1 min, peak 37.6
GB), with violations 31563/3503/2271/43/3/3/0 after passes 0 to 6 (signoff-r5: 31612/3508/2320/43/3/3/0).
The splice put the 1,328 trunk nets back, and the rule-check step's whole-die check found 16 markers on trunk
nets, each within one trunk net, and none between two trunk nets or against a signal net (signoff-r5: 18,
the two between trunk nets among them):

.. code-block:: text

   trunk_clean: 16 markers on trunk nets, 0 signal nets in them, 0 corner gaps (340 s)

``trunk_layers`` passed on the routed database and ``trunk_connected`` extracted 166,111 routed nets with no
pin cut off from its driver. The trunk steps wrote ``5_2_route.odb`` at 16:09, and the flow's fill and final
report stages ran on it in 16.2 min: the final report gives a setup worst slack of +12.1 ps (before the ECO,
on the flow's own parasitics) and wrote ``6_final.odb`` and ``6_final.gds``. Part 3 was stopped at 16:29 UTC,
two minutes into the ECO, since the ECO alone took 94 min in signoff-r5 and that session had less time left.
The databases through ``6_final.odb`` and the trunk work folder were kept outside the checkout, and part 4
went on from the ECO.


ECO stage
---------

The ECO (part 4) ran from 17:20 to 18:16 UTC (56 min, against 94.4 min in signoff-r5), then the final report
(14.0 min) and the GDS merge (0.6 min) of the ECO variant:

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 379.2 to 464.2 ps, skew 85.0 ps, mean 434.2 ps
   [INFO FLW-0973] Clock round 2: arrivals 391.7 to 461.6 ps, skew 69.9 ps, mean 434.4 ps
   [INFO FLW-0975] Clock balancing: 2 cells swapped
   [INFO FLW-0998] Port budgets of clk refer to u_lane[0].u_trellis.g_state[1].u_state.saved_metric[32]$_DFFE_PP_/CLK
   [INFO FLW-0998] Port budgets of pclk refer to u_apb_regs.u_slave.scratch[21]$_SDFFE_PN0P_/CLK
   [INFO FLW-0960] before: slow setup WNS 12.1 TNS 0.0, hold WNS 4.2 TNS 0.0
   [INFO FLW-0960] before: fast setup WNS 319.6 TNS 0.0, hold WNS -7.4 TNS -49.3
   [INFO FLW-0968] VT hold round 4: 15 paths below 2 ps, 1 cells swapped, hold WNS 4.2/-7.4 ps
   [WARNING FLW-0993] u_lane[1].u_rate_select.s3_sig_rate[115]$_DFF_P_/D: hold 3.0 ps, but setup 12.6 ps leaves no room for a delay cell
   [INFO FLW-0987] Insertion: 85 endpoints below 5 ps, 84 delay cells, hold WNS slow 15.4 fast 2.1
   [INFO FLW-0961] ECO: 30 cells changed master, 166 nets to route again
   [INFO FLW-0980] Route session: 166101 nets held as 6109121 blockage shapes and 283344 patches, 166 nets to route
   [INFO FLW-0984] Route session: 1263 s, peak memory 39954 MB, 0 violations, 0 of them on the routed nets
   [INFO FLW-0976] Route mend: round 1, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   [INFO FLW-0969] ECO: 166 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 12.1 TNS 0.0, hold WNS 15.4 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 319.6 TNS 0.0, hold WNS 1.8 TNS 0.0

The clock swaps are signoff-r5's two, with the same skew, 85.0 to 69.9 ps at SS. Four rounds of
threshold-voltage swaps for hold and 84 delay cells followed, as in signoff-r5 (85 there); the one endpoint
left below 5 ps is again ``u_lane[1].u_rate_select.s3_sig_rate[115]`` at 3.0 ps. The route session needed
one round, where signoff-r5 needed two, and its rule check found no marker on the rerouted nets. It peaked at
39,954 MB (the router's own ``DRT-0267`` figure), under the 40 GB of the README but only by 46 MB; the
machine's used memory reached 46,141 of 48,327 MB in the 30 s log, at 17:44:42 UTC.

Sign-off
--------

The run compared the locked limits (the checkout stands beside them) and read an empty pending list (see part
4 above), on 11 cores beside the own checks, from 18:33 to 19:15 UTC (2,542 s), and recorded its figures in
``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 191 s
   PASS  coverage     3 of 3 items passed, 326 s
   PASS  mutants      2 of 2 items passed, 667 s
   PASS  lvs          7 of 7 items passed, 851 s
   PASS  electrical   13 of 13 items passed, 1259 s
   PASS  slack        39 of 39 items passed, 1267 s
   PASS  gatesim      24 of 24 items passed, 1270 s
   PASS  power        4 of 4 items passed, 1476 s
   PASS  ir           2 of 2 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 1840 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   PASS  routing      5 of 5 items passed, 2006 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 2541 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rdoq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, and the ``routing`` check found 0 violations, 0 shorts and 0 open nets of 166,267. The
block of commit f80004a's RTL (the H.266 repair, unchanged since da540f2) is signed off by this run.

The figures, from the run's ``report.json``, against signoff-r5's (same RTL, same placement, clock tree and
global route):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r5
     - signoff-r6
   * - setup at SS
     - +11.7 ps
     - +12.1 ps in the functional mode (``u_lane[0].u_front_end.cd_q1o_lvl[13]`` to
       ``u_lane[0].u_trellis.g_state[2].u_state.path_rate_odd[9]``), +834.8 ps in shift
   * - setup at TT / FF
     - +227.4 / +319.8 ps
     - +228.1 / +319.9 ps
   * - hold at SS / TT / FF
     - +15.4 / +9.1 / +1.8 ps
     - +15.5 / +9.1 / +1.8 ps (SS on ``pwdata[31]`` to ``u_apb_regs.u_slave.request_wdata[31]``, TT on
       ``u_rate_table.g_copy[0].g_group[17].group_rates[133]`` to ``u_lane[1].u_rate_select.s3_sig_rate[115]``,
       FF on ``u_lane[0].u_traceback.survivor_slot[1][4]`` to the write data of
       ``u_lane[0].u_traceback.g_bank[0].u_surv_bank.u_ram``), the same in both modes
   * - clock skew, sign-off's figure
     - 66.8 ps
     - 67.5 ps
   * - clock pin slew at TT
     - 44.0 ps
     - 44.0 ps
   * - port skew of clk at SS
     - 20.4 ps
     - 20.7 ps (at most 58.8)
   * - data slew, worst at SS
     - 0.2697 ns
     - 0.2697 ns (at most 0.32), no pin over
   * - static IR drop VDD / VSS
     - 1.89% / 1.79%
     - 1.89% / 1.79%
   * - power at TT, workload
     - 80.15 mW
     - 80.15 mW
   * - router and DRC violations
     - 1 and 0
     - 0 and 0 (the deck drew 103 of the 513 windows)
   * - wire length
     - 921,363 um
     - 921,371 um
   * - cells (synthesized, placed)
     - 144,944 and 167,235
     - 144,944 and 167,234
   * - cell area
     - 21,954.9 um2
     - 21,954.9 um2

Own checks
----------

``place-check`` (PASS) and ``check-floorplan`` (die and core as frozen, 53.07% utilization) passed on the
placed database, and ``make own-checks`` on ``base-eco/6_final.odb`` (0 of 5 failed):

.. code-block:: text

   check-scan    pass   8 chains of 2,355 to 2,356 flops flushed, 18,846 shifts, 0 misses
   check-xprop   pass   446 samples, 0 misses
   check-skew    pass   69.9 ps at SS, 51.6 ps at TT, 43.4 ps at FF (at most 80 ps)
   check-slvt    pass   17.38% of instances (29,063 of 167,244; at most 28%)
   check-rules   pass   0 of 46,352 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 0 trunk nets with
                        wires above M6, 0 shapes in the reserved M7 bands, padding kept at 3,047 cells
                        (runs/rules-signoff-r6.rst)

Views
-----

``make views check-views`` then built the hand-off views from ``base-eco/6_final.odb`` (19:15:56 to 19:46:22
UTC, one OpenROAD session at a time), and both view checks passed:

.. code-block:: text

   views: none of 4884894 shapes and instances lies in the keep-out or the opened M7 bands
   gds: PASS, every master is merged (210 with layout, 2 empty macro stubs)
   check_lef: PASS
   check_liberty: SS PASS, 96 figures within the tolerance
   check_liberty: TT PASS, 96 figures within the tolerance
   check_liberty: FF PASS, 96 figures within the tolerance

``make signoff`` ended at 19:46:22 UTC with status 0, 2 h 26 min after part 4 began at the ECO. Parts 1 to 3
took 6 h 25 min of the earlier session (10:03:51 to 16:29, with the stops between them).

Release bars
------------

``signoff run signoff/rdoq.toml --release`` ran on the same database from the same checkout, with the
``runs/signoff.csv`` that this run wrote, on 8 cores beside the views (19:20:29 to 20:10:12 UTC, 2,983 s),
with its own output folder and without ``--record`` (run release-r6):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  routing      5 of 5 items passed, 2742 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rdoq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the run, the figures of the *Halimede RDOQ integration notes* were measured again on these views and
this database, and ``make check-views-bad`` ran once on these views: the abstract check failed on each of its
three bad abstracts, and the timing model check on the altered SS model with 18 of 96 figures out, as they
must.
