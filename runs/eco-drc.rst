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
