Make signoff of the H.266 repair with the trunk mend, stopped before the ECO (signoff-r6)
=========================================================================================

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
   run by hand on copies of this run's trunk route, with the same mend and check output, not in this run.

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
on the flow's own parasitics) and wrote ``6_final.odb`` and ``6_final.gds``. The run was stopped at 16:29 UTC,
two minutes into the ECO, since the ECO alone took 94 min in signoff-r5 and the session had less time left.
The databases through ``6_final.odb`` and the trunk work folder were kept outside the checkout, so that
``make signoff`` can go on from the ECO.

What was not run
----------------

The ECO, the final report and GDS of the ECO variant, sign-off, the own checks on a routed database and the
views did not run: at the pace of signoff-r5 they need about three hours. No sign-off figure comes from this
run, and the layout picture in the README is still signoff-r5's.
