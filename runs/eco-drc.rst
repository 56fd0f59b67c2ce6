Rule check of the ECO's rerouted nets (runs hr3 and hr4)
========================================================

The ECO's route session holds every net but the changed ones as special wiring. Its router judges corner
spacing between the nets that it routes, but not against the held wiring (``runs/eco-spacing.rst``). In run
hr1 (``runs/eco-reference.rst``) this left three M3 corner spacing markers in sign-off's ``routing`` check,
each between a rerouted net and a held one:

.. code-block:: text

   Corner Spacing/M3: _012986_ and net170 at 12.087 145.470 um
   Corner Spacing/M3: _133661_ and scan_in_buffer_5_out at 100.251 83.837 um
   Corner Spacing/M3: eco_hold_net_37926 and net23632 at 23.895 148.799 um

Fix
---

After the changed nets' wires are copied back, the stage checks them with the router's own rule check
(``drt::check_drc``) in the box of each net's wires, widened by 1 um. Every held signal net that the check
finds in a marker with a rerouted net joins the changed nets, its wires are removed, and the route session
runs again on the larger set, so that the router routes both nets of each marker and judges their spacing.
Up to ``RDOQ_ECO_DRC_ROUNDS`` (3) rounds run, and markers that are still left after the last one are
reported with warning FLW-0979 and left to sign-off. The check runs in an OpenROAD session of its own on a
database of the patched block, for two reasons found in the trials below.

- On hr1's repaired database, the check finds exactly the three markers that sign-off found, and the same
  check on the route session's own database, which was read from DEF with the held nets as special wiring,
  finds none of them.
- The router's check keeps the design that it read at its first call for the rest of a session. In run hr3
  the check ran in the ECO's own session, and its second round reported the first round's five markers
  again, although the database written afterwards had none of them at those places.

Trials
------

Both runs repeat the ECO stage on a copy of signoff-r1's routed database, with the clock swaps of
``runs/eco-skew.rst``. Run hr3 checked in the ECO's session:

.. code-block:: text

   [INFO FLW-0976] ECO: round 1, 5 rule markers on the rerouted nets, 5 held nets to route with them
   [INFO FLW-0976] ECO: Corner Spacing on M3: _012969_ and eco_hold_net_37924
   [INFO FLW-0976] ECO: Corner Spacing on M3: _012986_ and net170
   [INFO FLW-0976] ECO: Corner Spacing on M3: _013025_ and net15306
   [INFO FLW-0976] ECO: Corner Spacing on M3: _133661_ and scan_in_buffer_5_out
   [INFO FLW-0976] ECO: Corner Spacing on M3: net23632 and eco_hold_net_37928
   [INFO FLW-0988] ECO: route session on 31 nets, log .../7_eco_route_2.log
   [INFO FLW-0976] ECO: round 2, 5 rule markers on the rerouted nets, 0 held nets to route with them
   [WARNING FLW-0979] ECO: 5 rule markers are left on the rerouted nets

The same check, run afterwards in a fresh session on hr3's written database, found no marker at
``net170`` (box of 6 um around 12.087 145.470 um). Run hr4 is the stage with the check in a session of its
own, on 14 threads:

.. code-block:: text

   [INFO FLW-0976] ECO: round 1, 5 rule markers on the rerouted nets, 5 held nets to route with them
   [INFO FLW-0988] ECO: route session on 31 nets, log .../7_eco_route_2.log
   [INFO FLW-0976] ECO: round 2, 1 rule markers on the rerouted nets, 1 held nets to route with them
   [INFO FLW-0976] ECO: Corner Spacing on M3: _013019_ and net15306
   [INFO FLW-0988] ECO: route session on 32 nets, log .../7_eco_route_3.log
   [INFO FLW-0976] ECO: round 3, 0 rule markers on the rerouted nets, 0 held nets to route with them
   [INFO FLW-0969] ECO: 32 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 7.4 TNS 0.0, hold WNS 8.1 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 322.2 TNS 0.0, hold WNS 2.5 TNS 0.0

   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed

The stage took 4,047 s, against 22 min in signoff-r1, because each of its three rounds first tried the
wider session for about 8 min, and that failed every time. Later rounds now go straight to the default
spacing, and the rounds are limited to 5, where hr4 needed 3. Run hr5 repeated hr4 with that change (commit
6b61dfb, 14 threads, beside a CI run). It found the same markers in each round, and its final DEF (after the
header) and netlist are identical to hr4's, in 2,447 s against 4,047 s.

Shared route mend (run eco-r2x)
-------------------------------

The route and check sessions and the rounds between them moved from ``flow/eco.tcl`` to
``flow/eco_route.tcl``, which the clock trunk route's rule-check step uses too (``runs/trunk-escape.rst``).
Three things changed for the ECO:

- The first round no longer tries twice the minimum spacing. That session failed in every ECO on record
  (hr3, hr4, signoff-r1, signoff-r2 and trunk-escape-1), and the rule check rounds found and cleared what
  the default spacing left.
- The marker parsing keeps the escapes in net names (``g_copy\[1\]``). It read the sources as a Tcl list
  before, which dropped the backslashes, so a marker on a net with brackets in its name matched no changed
  net and was not seen. Run trunk-clean-1 found this.
- A route session fails only on violations that touch the nets it routes. Markers between held shapes and
  the blockages that the trunk step adds are left to the check session, which judges the copied wires.

Run eco-r2x repeated the ECO stage of signoff-r2 with this code (``make eco-step``, 14 threads) on a copy of
that run's build folder, with window trials of the trunk route running beside it for part of the time.
Each round found the same markers as signoff-r2's (5, 1 and 0 corner markers on M3), and the final
database, DEF and netlist are identical to signoff-r2's (equal SHA-1). The GDS differs in its checksum and
was not compared shape by shape. The stage took 39.1 min with its report and GDS, against 42 min in
signoff-r2:

.. code-block:: text

   [INFO FLW-0984] Route session: 223 s, peak memory 9258 MB, 0 violations, 0 of them on the routed nets
   [INFO FLW-0982] Check session: 26 boxes checked, peak memory 4583 MB
   [INFO FLW-0976] Route mend: round 1, 5 rule markers on the rerouted nets, 5 held nets to route with them, 0 new blockages
   [INFO FLW-0976] Route mend: round 2, 1 rule markers on the rerouted nets, 1 held nets to route with them, 0 new blockages
   [INFO FLW-0976] Route mend: round 3, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   [INFO FLW-0960] after: slow setup WNS 7.4 TNS 0.0, hold WNS 8.1 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 322.2 TNS 0.0, hold WNS 2.5 TNS 0.0

Held nets as blockages (run trunk-obs-1-eco2)
---------------------------------------------

The ECO on trunk-obs-1's routed database (``runs/trunk-escape.rst``, run trunk-obs-1-eco) left 5 corner
markers between signal nets after four rule-check rounds (10, 6, 7 and 7 markers). Its route session held
every other net as special wires, and the router does not judge corner-to-corner spacing against special
wires, which the held route of the clock trunk route had shown (130 corner markers with special wires, 1
with blockages). The route session now holds the other nets as routing blockages: each of them becomes a
special net without wires, so the router leaves it and its pins alone, and its wires, the boxes of its vias
and its patches become blockages on their layers. A marker against a blockage names no net, so when a route
session fails, the held signal nets with wiring within 50 nm of such a marker are found by their wires in
the patched block and routed again with the changed nets.

Run trunk-obs-1-eco2 is ``make eco-step`` with this route session (the ``flow/eco_route.tcl`` of commit
732b474), 14 threads, on the same database as trunk-obs-1-eco, with nothing else running. The ECO made the
same changes as before (8 clock swaps, 3 hold swaps, 35 delay cells, 69 nets to route). The first route
session left one end-of-line marker on M2 between a delay cell's net and a blockage, at 95.51, 145.67 um.
The search found 3 held signal nets there, the second round routed 72 nets with no violation, and the
rule check found no marker:

.. code-block:: text

   [INFO FLW-0980] Route session: 165049 nets held as 2845440 blockage shapes and 282058 patches, 69 nets to route
   [INFO FLW-0984] Route session: 474 s, peak memory 24119 MB, 4 violations, 4 of them on the routed nets
   [INFO FLW-0977] Route mend: round 1, route session marker: Lef58SpacingEndOfLine on M2: eco_hold_net_26 and blockage
   [INFO FLW-0977] Route mend: round 1, 3 held nets to route with the changed ones, 0 gaps freed
   [INFO FLW-0984] Route session: 456 s, peak memory 24321 MB, 0 violations, 0 of them on the routed nets
   [INFO FLW-0982] Check session: 72 boxes checked, peak memory 4504 MB
   [INFO FLW-0976] Route mend: round 2, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   [INFO FLW-0960] after: slow setup WNS 6.3 TNS 0.0, hold WNS 11.3 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 315.4 TNS 0.0, hold WNS 5.2 TNS 0.0

Figures, before (trunk-obs-1-eco, special wires) and after (trunk-obs-1-eco2, blockages):

================================  ======================  ======================
                                  special wires           blockages
================================  ======================  ======================
rule markers after each round     10, 6, 7, 7             0 (one route session
                                                          marker in round 1)
markers left                      7 (5 real corner        0
                                  markers)
route session time, peak memory   274 to 348 s, 12.2 GB   456 to 474 s, 24.3 GB
ECO stage (without report, GDS)   60.7 min                30.0 min
setup / hold slow / hold fast     +5.9 / +10.7 / +5.2 ps  +6.3 / +11.3 / +5.2 ps
================================  ======================  ======================

The stage times run from the copy of the netlist at the start of ``make eco-step`` to the last line of the
ECO's log.

The route session holds twice the memory with blockages; with the ECO's own session at about 8 GB beside
it, the stage stays well under the 40 GB that detailed routing is held to. The sign-off command and the own
checks were not run on this database: the make run that follows routes its own trunks and judges its own
ECO. The ECO of the default route without the trunk route (``TRUNK_ROUTE=0``, signoff-r2's database) was
not repeated with this route session.
