Make signoff of the H.266 repair from the global route of signoff-r4 (signoff-r5)
==================================================================================

Run signoff-r4 built commit da540f2, the RTL with the H.266 context update and chroma last-position
contexts and the outline fixed in the flow configuration, from an empty folder beside the locked limits up
to global routing, and was stopped in the clock trunk route (``runs/signoff-r4.rst``). This run is ``make
signoff`` again in the same checkout and build folder, moved forward to commit 9e9f735. The commits after
da540f2 change the testbench, the vector generator, the vectors, the documents, the records and
``flow/trunk/trunk_steps.sh``; none of them is an input of synthesis, floorplan, placement, clock tree or
global routing, so make found those stages up to date and started at the trunk route. Commit 9e9f735 makes
the trunk steps keep the pin escapes when every output of that step is newer than the global route and the
two scripts that make them, and the escape route left no violation; the escapes of signoff-r4 (5,163 pins,
0 violations, 51 min) were therefore kept. Every flow stage ran on 14 threads on a machine with no swap (15
cores, Xeon at 2.0 GHz, the machine of signoff-r4), with nothing else running beside it except the layout
picture's 8 s session during sign-off. The command started at 01:48:47 UTC. Its figures are in
``runs/signoff.csv``, written by the run's ``--record``.

Stages
------

.. code-block:: text

   stage                                   time        peak memory   result
   synthesis to global route               (signoff-r4) 2.7 to 6.4 GB up to date from signoff-r4: 144,954 cells; setup 0.0 ps,
                                                                      hold +18.7/+10.0 ps SS/FF after global route
   clock trunk route                       162.6 min   37.7 GB       see below
     escapes of the 5,163 trunk pins       kept        (19.3 GB)     made in signoff-r4 in 51 min, 0 violations
     trunks on M5 and M6                   84.5 min    9.4 GB        violations 2313/331/178/66/40/31/31/2/2/1/1/0 after passes 0 to 11
     join and judge the trunk wiring       0.4 min                   trunk_layers PASS, 1,328 trunk nets connected
     other nets around the held trunks     68.4 min    37.7 GB       violations 31612/3508/2320/43/3/3/0 after passes 0 to 6
     splice, rule-check step, judging      9.2 min                   18 markers on trunk nets, 0 signal nets in them
   fill, final report, GDS                 15.4 min
   ECO, report, GDS                        94.4 min    40.7 GB *     2 clock cell swaps, 28 hold swaps, 85 delay cells, 169 nets
                                                                      routed again in two rounds
   sign-off beside the own checks          44.5 min                  SIGNOFF FAIL on one routing marker (see below)

   * each route session's own peak (DRT-0267); the machine's used memory reached 47,448 of 48,327 MB in
     the 30 s log during the ECO's second route session

Against signoff-r3 (on another machine), the trunk route on M5 and M6 took 84.5 min for 36.4, the held route
68.4 min for 35.0, and the ECO 94.4 min for 37.5.

Trunk route
-----------

The trunk route on M5 and M6 ended with no violation (signoff-r3 left one, the tree's double spacing beside a
stub). The held route of the other nets converged as in signoff-r3 (31612 down to 0 in six passes). The
rule-check step's whole-die check found 18 markers on trunk nets and no signal net in any of them, so it
routed nothing again:

.. code-block:: text

   trunk_clean: 18 markers on trunk nets, 0 signal nets in them, 0 corner gaps (295 s)
   trunk_clean: Corner Spacing on M5: clknet_leaf_10_clk and delaynet_54_clk
   trunk_clean: Lef58EolKeepOut on M2: delaynet_59_clk
   trunk_clean: Lef58EolKeepOut on M3: clknet_2_2_0_u_rate_table.g_copy\[1\].g_group\[17\].group_clk
   trunk_clean: Lef58EolKeepOut on M3: clknet_6_40__leaf_clk_regs
   trunk_clean: Lef58EolKeepOut on M3: clknet_leaf_1_clk
   trunk_clean: Lef58EolKeepOut on M5: clknet_1_1_0_u_rate_table.g_copy\[1\].g_group\[4\].group_clk
   trunk_clean: Lef58EolKeepOut on M5: clknet_2_3_0_u_rate_table.g_copy\[1\].g_group\[10\].group_clk and clknet_3_5_0_u_rate_table.g_copy\[1\].g_group\[23\].group_clk
   trunk_clean: Lef58EolKeepOut on M5: clknet_6_3__leaf_clk_regs
   trunk_clean: Lef58EolKeepOut on M6: clknet_6_18__leaf_clk_regs
   trunk_clean: Lef58SpacingEndOfLine on M3: clknet_2_2_0_u_rate_table.g_copy\[1\].g_group\[17\].group_clk
   trunk_clean: Lef58SpacingEndOfLine on M3: clknet_6_40__leaf_clk_regs
   trunk_clean: Lef58SpacingEndOfLine on M5: clknet_6_3__leaf_clk_regs
   trunk_clean: Metal Spacing on M2: delaynet_59_clk
   trunk_clean: Metal Spacing on M3: clknet_leaf_1_clk
   trunk_clean: Metal Spacing on M5: clknet_6_3__leaf_clk_regs
   trunk_clean: Min Width on M4: u_rate_table.g_copy\[1\].g_group\[18\].group_clk
   trunk_clean: Min Width on M5: clknet_3_5_0_u_rate_table.g_copy\[1\].g_group\[23\].group_clk
   trunk_clean: Min Width on M6: clknet_6_18__leaf_clk_regs
   trunk_layers: PASS
   trunk_connected: 166111 routed nets extracted, 0 with pins cut off from their driver (0 pins)

Sixteen of the markers lie within single trunk nets, where an escape's via stack meets its stub or the trunk
wiring (five such markers in signoff-r3). Two lie between two trunk nets on M5: a corner-spacing marker
between ``clknet_leaf_10_clk`` and ``delaynet_54_clk``, and an end-of-line keep-out marker between two
gated-clock nets of the rate table's second copy. The escape route and the trunk route each ended with no
violation, so these two come from joining the escapes of one session with the M5 trunk wiring of the other.
The step routes again only signal nets, so nothing acted on them. Sign-off's routing check reports the first of
the two (see *Sign-off*) and not the second. The cause of the corner was not looked into in this run.

ECO stage
---------

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 379.2 to 464.2 ps, skew 85.0 ps, mean 434.1 ps
   [INFO FLW-0973] Clock round 2: arrivals 391.7 to 461.6 ps, skew 69.9 ps, mean 434.4 ps
   [INFO FLW-0975] Clock balancing: 2 cells swapped
   [INFO FLW-0998] Port budgets of clk refer to u_lane[0].u_trellis.g_state[1].u_state.saved_metric[32]$_DFFE_PP_/CLK
   [INFO FLW-0998] Port budgets of pclk refer to u_apb_regs.u_slave.scratch[28]$_SDFFE_PN0P_/CLK
   [INFO FLW-0960] before: slow setup WNS 11.7 TNS 0.0, hold WNS 4.1 TNS 0.0
   [INFO FLW-0960] before: fast setup WNS 319.7 TNS 0.0, hold WNS -7.3 TNS -48.3
   [INFO FLW-0968] VT hold round 4: 15 paths below 2 ps, 1 cells swapped, hold WNS 4.1/-7.3 ps
   [WARNING FLW-0993] u_lane[1].u_rate_select.s3_sig_rate[115]$_DFF_P_/D: hold 3.0 ps, but setup 11.8 ps leaves no room for a delay cell
   [INFO FLW-0987] Insertion: 86 endpoints below 5 ps, 85 delay cells, hold WNS slow 15.3 fast 2.0
   [INFO FLW-0961] ECO: 30 cells changed master, 168 nets to route again
   [INFO FLW-0984] Route session: 1314 s, peak memory 40199 MB, 3 violations, 3 of them on the routed nets
   [INFO FLW-0977] Route mend: round 1, route session marker: Lef58EolKeepOut on M2: eco_hold_net_85 and blockage
   [INFO FLW-0977] Route mend: round 1, route session marker: Recheck on M3: u_lane\[0\].u_rate_select.sig_rate\[110\]
   [INFO FLW-0977] Route mend: round 1, 1 held nets to route with the changed ones, 0 gaps freed
   [INFO FLW-0984] Route session: 1201 s, peak memory 40681 MB, 0 violations, 0 of them on the routed nets
   [INFO FLW-0976] Route mend: round 2, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   [INFO FLW-0969] ECO: 169 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 11.7 TNS 0.0, hold WNS 15.2 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 319.7 TNS 0.0, hold WNS 1.8 TNS 0.0

The clock tree needed two swaps to come from 85.0 to 69.9 ps of skew at SS (eight swaps, 90.8 to 68.3 ps, in
signoff-r3). Hold at FF started at -7.3 ps, against -2.9 ps in signoff-r3. Four rounds of threshold-voltage
swaps for hold (34 swaps of 30 cells, the two clock swaps among the 30) left the worst hold paths as they
were, and 85 delay cells then brought every endpoint but one to 5 ps or more at the slow corner; the one left,
``u_lane[1].u_rate_select.s3_sig_rate[115]``, had 3.0 ps of hold and only 11.8 ps of setup.

The ECO's route session held 166,100 nets as 6,108,719 blockage shapes and 283,257 patches, and routed 168
nets. It peaked at 40,199 MB and, in its second round with 169 nets, at 40,681 MB (the router's own
``DRT-0267`` figure), against 24,452 MB for 69 nets in signoff-r3, and took 1,314 s and 1,201 s against 436 s
and 397 s. With the ECO session's own 6.2 GB beside it, the machine's used memory reached 47,448 of 48,327 MB
at 05:32:26 UTC. The stage did not fail, but it left less than 1 GB, and this route session is over the 40 GB
that the README gives for detailed routing. Why the held shapes and the memory are about twice those of
signoff-r3's route session was not found in this run.

Sign-off
--------

The run compared the locked limits (the checkout stands beside them) and read the empty pending list of commit
9e9f735, on 11 cores beside the own checks, and recorded its figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 384 s
   PASS  mutants      2 of 2 items passed, 499 s
   PASS  lvs          7 of 7 items passed, 923 s
   PASS  electrical   13 of 13 items passed, 1138 s
   PASS  slack        39 of 39 items passed, 1148 s
   PASS  power        4 of 4 items passed, 1542 s
   PASS  gatesim      24 of 24 items passed, 1625 s
   PASS  ir           2 of 2 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2047 s
           note: the deck ran on 103 of the die's 513 windows; --seed draws others
   FAIL  routing      4 of 5 items passed, 2564 s
           fail rules/Corner_Spacing/M5: 1 in build/signoff/rdoq/routing/violations.txt: clknet_leaf_10_clk and delaynet_54_clk at 17.460 156.348 um
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  clocks       16 of 16 items passed, 2669 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL rdoq (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command ran from 06:22 to 07:07 UTC (2,670 s). Every check but ``routing`` passed, ``lock``
among them, and ``gatesim`` passed all 24 items on the synthesized and the final netlist. The block of this
commit is therefore **not signed off**: the one marker is the corner between two trunk nets on M5 that the
rule-check step found (see *Trunk route*). It is listed in ``signoff/pending``.

The figures, from the run's ``report.json`` and its timing reports, against signoff-r3's (RTL before the
repair, another machine):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r3
     - signoff-r5
   * - setup at SS
     - +6.3 ps
     - +11.7 ps in the functional mode (``u_lane[0].u_front_end.cd_q1o_lvl[13]`` to
       ``u_lane[0].u_trellis.g_state[2].u_state.path_rate_odd[9]``), +835.0 ps in shift
   * - hold at SS / TT / FF
     - +11.3 / +7.2 / +4.6 ps
     - +15.4 / +9.1 / +1.8 ps (SS on ``pwdata[31]`` to ``u_apb_regs.u_slave.request_wdata[31]``, TT on
       ``u_rate_table.g_copy[0].g_group[17].group_rates[133]`` to ``u_lane[1].u_rate_select.s3_sig_rate[115]``,
       FF on ``u_lane[0].u_traceback.survivor_slot[1][4]`` to the write data of
       ``u_lane[0].u_traceback.g_bank[0].u_surv_bank.u_ram``), the same in both modes
   * - clock skew, sign-off's figure
     - 64.3 ps
     - 66.8 ps
   * - clock pin slew at TT
     - 52.6 ps
     - 44.0 ps
   * - port skew of clk at SS
     - 31.8 ps
     - 20.4 ps (at most 58.8)
   * - data slew, worst at SS
     - 0.2903 ns
     - 0.2697 ns (at most 0.32), no pin over
   * - static IR drop VDD / VSS
     - 1.90% / 1.78%
     - 1.89% / 1.79%
   * - power at TT, workload
     - 79.98 mW
     - 80.15 mW
   * - router and DRC violations
     - 0 and 0
     - 1 and 0 (the deck drew 103 of the 513 windows)
   * - wire length
     - 895,874 um
     - 921,363 um
   * - cells (synthesized, placed)
     - 143,835 and 166,086
     - 144,944 and 167,235
   * - cell area
     - 21,893.9 um2
     - 21,954.9 um2

Sign-off's port budgets refer to ``u_rate_table.g_copy[0].g_group[4].group_rates[36]`` for ``clk``, and the
ECO's to ``u_lane[0].u_trellis.g_state[1].u_state.saved_metric[32]`` (see the README's notes on the reference
register).

Own checks
----------

``place-check`` and ``check-floorplan`` (0 misses; die and core as frozen, 53.07% utilization) passed on the
placed database, and ``make own-checks`` on ``base-eco/6_final.odb``:

.. code-block:: text

   check-scan    pass   8 chains of 2,355 to 2,356 flops flushed, 18,846 shifts, 0 misses
   check-xprop   pass   446 samples, 0 misses
   check-skew    pass   69.8 ps at SS, 51.6 ps at TT, 43.4 ps at FF (at most 80 ps)
   check-slvt    pass   17.38% of instances (29,063 of 167,245; at most 28%)
   check-rules   pass   0 of 46,352 clock trunk shapes on M1 to M4 beyond 1 um of a pin, 0 trunk nets with
                        wires above M6, 0 shapes in the reserved M7 bands, padding kept at 3,047 cells
                        (runs/rules-signoff-r5.rst)

Views
-----

``make views check-views`` then built the hand-off views from ``base-eco/6_final.odb`` (07:08:01 to 07:41:09
UTC, one OpenROAD session at a time, sign-off's last checks beside the first sessions), and both view checks
passed:

.. code-block:: text

   views: none of 4884796 shapes and instances lies in the keep-out or the opened M7 bands
   gds: PASS, every master is merged (210 with layout, 2 empty macro stubs)
   check_lef: PASS
   check_liberty: SS PASS, 96 figures within the tolerance
   check_liberty: TT PASS, 96 figures within the tolerance
   check_liberty: FF PASS, 96 figures within the tolerance

The tables of the *Halimede RDOQ integration notes* were measured on signoff-r2's views and were not measured
again on these. ``make check-views-bad`` was not run on these views.

``make signoff`` ended at 07:41:09 UTC after 5 h 52 min 22 s with status 2, from sign-off's failure. With the
stages of signoff-r4 that it kept (synthesis to global route 207.4 min, escapes 51 min), a whole ``make
signoff`` on this machine comes to about ten hours.
