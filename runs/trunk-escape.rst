Clock trunks routed from pin escapes
====================================

The rules check wants each clock trunk net on M5 and M6, with M1 to M4 only within 1 um of a pin of the
net and nothing on M7. Three earlier attempts (``runs/trunk-route.rst``) let the detailed router take the
trunk nets from their M1 pins to M5 in one run, and it always ran some of them along M2 to M4 through
other nets' pin windows. This fourth attempt splits the trunk route in two, so that the router never has
a choice between a low layer and the trunk layers:

1. Every trunk pin gets a net of its own, an escape, from the cell pin to a fixed M5 stub beside it. The
   router routes the 5,061 escapes on M2 to M5.
2. The trunk nets are routed on M5 and M6 alone, with each escape's M5 metal as a fixed pin and no cells.
3. Each trunk net's escapes, stubs and M5/M6 route are joined into one net, and the other nets are routed
   with the trunk wiring held, at first as special nets as in the held-net route of the earlier record,
   and since run trunk-obs-1 as routing blockages.

.. list-table::
   :header-rows: 1

   * - Script
     - Step
   * - ``trunk_escape.py``
     - Lists the trunk nets as the rules check finds them, takes each trunk pin's access point, and picks
       an M5 stub (24 x 96 nm) on the nearest free track within 0.72 um across and 0.58 um along. A stub
       keeps 80 nm from M5 supply metal and macros, 100 nm from M6 straps (so that a via up to M6 fits
       over it), 60 nm from the next stub on its track, and the tracks beside a stub of a net with a
       non-default rule free of other stubs. Each pin moves to its own escape net with the trunk net's
       rule, and the trunk nets, the other signal nets and the cells more than 2 um from a stub are removed.
   * - ``trunk_pass.tcl``
     - Routes a database on the layers given (M2 to M5 for the escapes, M5 and M6 for the trunks).
   * - ``trunk_upper.py``
     - Keeps the trunk nets and the macros alone, and gives each trunk net its escapes' M5 metal as
       fixed pins.
   * - ``trunk_merge.py``
     - Writes the design's DEF with each trunk net's escapes, stubs and route as its wiring. A stub is
       written as a wire at the default width.
   * - ``trunk_connected.py``
     - Extracts a routed database and fails on a net whose pins are not all joined to its driver through
       the extracted resistors.
   * - ``trunk_import.py``
     - Loads a DEF into a database, copies the block properties that DEF does not carry (bus order of
       the ports, sizing limits), and for the routed design runs the antenna check and fails on an
       unrouted net.
   * - ``trunk_hold.py``, ``trunk_splice.py``, ``trunk_layers.py``
     - As in the earlier record. ``trunk_hold.py`` now also clears the held nets' global-route guides and
       holds the trunk wiring as routing blockages, which ``trunk_splice.py`` replaces by the design's own.
   * - ``trunk_clean.tcl``
     - Checks the spliced design with the router's rule check and routes the signal nets in markers
       against trunk nets again, with the rest held (see run trunk-clean-1 below).
   * - ``trunk_steps.sh``, ``flow/trunk_run.tcl``
     - Run the steps in order between global and detailed routing. ``make route`` calls them when
       ``TRUNK_ROUTE = 1``.

The run (trunk-escape-1) started from ``5_1_grt.odb`` of run signoff-r2 (make signoff of bf74f4e), in a
copy of its build folder. The first two steps ran from a scratch folder with the commands that
``trunk_steps.sh`` runs, and the rest with the script's own lines. The router ran with jemalloc, at 8
threads for the escapes and 14 for the rest.

Window trials
-------------

A 25 x 25 um window (50 to 75 um by 75 to 100 um, 193 trunk pins) set the stub rules before the full run.
The escapes routed clean in the first try, and every escape shape lay within 0.33 um of its pin. The
trunk route on M5 and M6 then kept two and then three violations, for two causes:

- A clock gate under an M6 strap got a stub that no via could reach from M6, and the only way in along M5
  ran through another net's stub (a short). Stubs now keep 100 nm from M6 supply metal, and may move
  further along their track to do so.
- A trunk net with the clock tree's non-default rule (double spacing) was routed on M5 beside another
  net's stub on the next track (Metal Spacing). The escape nets now carry their trunk net's rule, and the
  tracks beside such a stub stay free of other stubs.

With both rules the window's trunk route had no violation after its second pass, the joined trunk nets
had no shape beyond pin access, and the router's rule check of the joined wiring found nothing.

Pin escapes
-----------

.. code-block:: text

   trunk_escape: 1276 trunk nets, 5061 pins
   trunk_escape: 5061 escape nets, stubs on 2205 M5 tracks
   trunk_escape: 62656 cells removed, 110030 kept
   pass 0: 100 violations, pass 1: 13, pass 2: 0
   Elapsed (wall clock) time: 30:40.45, Maximum resident set size: 18613968 kB

Every escape routed, and the farthest escape shape on M1 to M4 lies 0.62 um from its pin. Each escape is
a via stack from the pin up to M5, with short jogs on M2 to M4 where the stack moves to its stub's track.
A trial that kept only the cells within 0.5 um of a stub (29,075 cells) ran its first pass in about 8
minutes at 6 threads, against 11.5 minutes at 8 threads with 2 um, so the pass time follows the die's
fixed shapes more than the cells.

Trunk route on M5 and M6
------------------------

.. code-block:: text

   trunk_upper: 5061 escapes on 1276 trunk nets
   violations by pass: 2179 / 336 / 200 / 75 / 73 / 73 / 4 / 4 / 1 / 1 / 1 / 1
   Elapsed (wall clock) time: 34:47.67, Maximum resident set size: 9492544 kB
   violation type: Metal Spacing
       srcs: net:clknet_0_u_context_store.g_shadow\[183\].entry_clk net:u_context_store.g_shadow\[175\].entry_clk
       bbox = (71.5920, 168.9490) - (71.6160, 169.0910) on Layer M5

The router stopped after twelve passes with one violation. The wire of ``g_shadow[175].entry_clk`` runs
on M5 beside the stub of ``clknet_0_u_context_store.g_shadow[183].entry_clk``, 24 nm away. That is the
kit's minimum M5 spacing, but the second net has the tree's non-default rule, which asks for twice that.
The rule check below, which reads the kit's rules, does not report it.

Joined trunk wiring
-------------------

.. code-block:: text

   trunk_merge: 5061 escapes and 1276 routed trunk nets
   trunk_layers: 1276 trunk nets, 0 missing, 0 unrouted, 0 held as special nets
     M1 106.0 um, M2 312.1 um, M3 700.1 um, M4 671.9 um, M5 14533.1 um, M6 16091.1 um
     shapes on M1 to M4 beyond pin access: 0 of 45426 (none)
     nets with wires above M6: 0
   trunk_layers: PASS

The router's rule check (``drt::check_drc``) over the whole die found 13 markers on two nets, each between
shapes of one net (Lef58EolKeepOut and Metal Spacing on M3 and M5), where an escape's via stack meets its
own stub and the trunk route. The shapes there overlap into one polygon, for example on
``delaynet_28_clk`` the M3 wire from 148.572 to 148.629 um covers the 8 nm between its two via pads where
the marker lies. The same check in a 2 um box around each place reports nothing, and in a 20 um box it
reports them again, so the markers depend on the checked region and were not taken as faults of the wiring.
The sign-off deck reads the merged polygons. The check is not part of the steps.

Other nets routed around the held trunks
----------------------------------------

``trunk_hold.py`` read the design's DEF and the global route's guides, made the 1,276 trunk nets special
with their wiring, and ran the flow's detailed route (passes 0 to 14, 14 threads) on the other nets. The
first full run stopped at once with DRT-0218 ("Guide is not connected to design") on trunk nets: the
held nets kept their global-route guides. The script now clears them, and the second run converged:

.. code-block:: text

   trunk_hold: 1276 trunk nets held as special nets, 64479 shapes and 16247 patches
   violations by pass: 30158 / 3679 / 2481 / 32 / 7 / 7 / 0
   [INFO DRT-0267] cpu time = 06:04:31, elapsed time = 00:29:16, memory = 8789.83 (MB), peak = 35587.44 (MB)
   trunk_splice: 1276 held special nets removed, 1276 regular entries replaced, 1276 trunk nets written
   trunk_import: 17 block properties copied
   trunk_import: 2 supply connection rules copied
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-r2, every net in one route
     - trunk-escape-1, trunks held
   * - Detailed route of the other nets
     - 87.7 min (all nets), peak 35.8 GB
     - 29.3 min, peak 35.6 GB
   * - Violations by pass
     - 31295 / 3543 / 2307 / 33 / 4 / 4 / 0
     - 30158 / 3679 / 2481 / 32 / 7 / 7 / 0
   * - Wire length, vias
     - 893,096 um, 1,593,059 vias
     - 866,366 um and 1,578,588 vias without the trunks, whose wiring is 32,414 um long (via metal counted)
   * - Trunk shapes on M1 to M4 beyond pin access
     - 1,060 (rules check after the ECO)
     - 0 of 45,426 (``trunk_layers.py`` on ``5_2_route.odb``)
   * - Trunk nets with wires on M7
     - 33
     - 0

The routed database comes from DEF, so ``trunk_import.py`` copies what DEF does not hold. The first
downstream trial missed the supply connection rules: the final report's ``global_connect`` then warned
"Global connections are not set up" and would have left the filler cells and the ECO's delay cells
without supply pins. It was stopped, the import now copies the two rules, and the later stages ran again
from the new database.

Extraction of the joined wiring
-------------------------------

The first pass through the later stages gave a routed tree with 128.4 ps of register skew at the ECO's
start, against 104.0 ps in signoff-r2, and the ECO's threshold-voltage balancing stopped at 84.5 ps. The
early registers were those of one clock gate, 46 ps earlier than in signoff-r2, and on their path the
wires from ``delaybuf_57_clk`` to ``clkbuf_leaf_72_clk`` and on to the gate showed no delay at all:

.. code-block:: text

   cell                 signoff-r2: input arrival, slew     trunk-escape-1: input arrival, slew
   clkbuf_leaf_72_clk   224.3 ps, 64.9 ps                   212.9 ps, 40.3 ps   (driver output 212.9 ps)
   _260690_ (clock gate) 275.7 ps, 38.0 ps                  245.8 ps, 14.8 ps   (driver output 245.8 ps)

In the extracted SPEF, the escape of ``clkbuf_leaf_72_clk/A`` formed a resistor network of its own, not
joined to the driver's. The first merge wrote each stub as a patch rectangle, and the extraction builds its
network from wires and vias alone, so where the trunk route met the stub and not the escape's own M5
wire, the two were apart. ``trunk_connected.py`` found 282 trunk nets with 458 pins cut off in that
database (it fails there), and none after the merge wrote each stub as a wire. The routed design was
spliced again with the new trunk wiring: the held route did not need to run again, since the stub covers
the same area either way. On the re-spliced ``5_2_route.odb`` the script found no net of the 164,986
with a pin cut off. The later stages were then run again from it. The ECO stage's first pass is not a
result, since its timing rested on the cut networks.

Later stages
------------

From the re-spliced database the flow's own steps ran as ``make step`` (fill cells, ``5_route``, the
final report) and ``make eco-step``, all at 14 threads. Before the ECO the final report read:

.. list-table::
   :header-rows: 1

   * - Final report before the ECO, SS
     - signoff-r2
     - trunk-escape-1
   * - setup WNS
     - +7.4 ps
     - +0.3 ps
   * - hold WNS, TNS
     - -2.5 ps, -3.1 ps
     - -4.5 ps, -15.4 ps

The ECO found 90.6 ps of register skew on the routed tree at the slow corner (104.0 ps in signoff-r2) and
its threshold-voltage balancing took it to 69.8 ps with six swaps (ten swaps to 67.7 ps in signoff-r2).
It then swapped 8 cells for setup (+6.2 ps) and 6 for hold, and inserted 35 delay cells (13 in
signoff-r2), which gave 70 nets to route again. The route session at twice the spacing failed, as in
every earlier run, and the session at the default spacing stopped with one violation:

.. code-block:: text

   violation type: Short
       srcs: net:_015978_ net:eco_hold_net_31
       bbox = (95.4850, 145.7460) - (95.5310, 145.7640) on Layer M2
   [ERROR FLW-0996] Route session: the changed nets' routing has 1 violations

A delay cell's net shorted to a held signal net on M2. The stage then stopped, since only its later rule
check rounds routed held nets again with the changed ones. ``flow/eco.tcl`` now treats the route
session's own markers as those rounds treat the check's: each held signal net in a marker with a changed
net is routed again with them in the next round, up to ``RDOQ_ECO_DRC_ROUNDS``. Clock nets stay held in
both places, so the trunks keep their routing. The ECO stage then ran again from the start.

The second ECO pass routed the held net again with the changed ones, and its route session ended clean.
Its rule check then found five corner-spacing markers on M3 between rerouted and held nets, and the
third round's wire copy crashed (signal 11 in ``dbWireEncoder::begin``): the new procedure that adds
held nets to the changed ones cleared only the added nets' wires, while the rounds before it cleared
the wires of every changed net, so a net that still had its wire was written again. The procedure now
clears them all, as before, and the ECO stage ran a third time from the start.

The third ECO pass (79 min with its final report and GDS, 14 threads) ran to the end:

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 377.7 to 468.3 ps, skew 90.6 ps, mean 424.9 ps
   [INFO FLW-0975] Clock balancing: 6 cells swapped
   [INFO FLW-0987] Insertion: 35 endpoints below 5 ps, 35 delay cells, hold WNS slow 11.1 fast 5.1
   [INFO FLW-0977] ECO: round 1, route session marker: Short on M2: _015978_ and eco_hold_net_31
   [INFO FLW-0976] ECO: round 2, 5 rule markers on the rerouted nets, 5 held nets to route with them
   [INFO FLW-0976] ECO: round 3, 5 rule markers on the rerouted nets, 5 held nets to route with them
   [INFO FLW-0976] ECO: round 4, 2 rule markers on the rerouted nets, 2 held nets to route with them
   [INFO FLW-0976] ECO: round 5, 0 rule markers on the rerouted nets, 0 held nets to route with them
   [INFO FLW-0969] ECO: 83 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 6.2 TNS 0.0, hold WNS 10.9 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 313.9 TNS 0.0, hold WNS 5.1 TNS 0.0

No trunk net was routed again (the rounds keep clock nets held). The ECO used all five of its rule-check
rounds, where signoff-r2's needed three, and each round costs about six minutes.

Sign-off and own checks
-----------------------

On the ECO's database the project's own checks all passed (``make own-checks FLOW_VARIANT=base-eco``,
``place-check``):

.. code-block:: text

   ok    no trunk wire below M5 beyond pin access (0 of 45426 M1 to M4 shapes beyond 1.00 um)
   ok    no trunk wire above M6 (0 nets)
   ok    no wire or via on M7 in a reserved band (0 shapes on 0 nets)
   ok    3248 cells with six or more signal pins keep a free site on each side (0 do not)
   ok    SS: core skew 69.7 ps, registers alone 69.7 ps (at most 80 ps)
   ok    TT: core skew 50.0 ps, registers alone 50.0 ps (at most 80 ps)
   ok    FF: core skew 41.9 ps, registers alone 41.9 ps (at most 80 ps)
   ok    SLVT 31740 of 166086 instances, 19.11% (at most 28%)
   own-checks: 0 of 5 failed

The rules report is ``runs/rules-trunk-escape-1.rst``. The sign-off command (``signoff run`` with its own
output folder, 11 cores, no ``--record``) was still running when this record was written. By then 24
checks had passed, slack (39 items), electrical, clocks, lvs, ir and gatesim among them, and two had failed:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 987 s
         fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
         fail rule/M3.S.6: 32 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
         note: the deck ran on 103 of the die's 513 windows; --seed draws others
   FAIL  routing      4 of 8 items passed, 1186 s
         fail rules/Corner_Spacing/M2: 15 ... _012753_ and clknet_6_60__leaf_clk_regs ...
         fail rules/Corner_Spacing/M3: 108 ... _003877_ and clknet_3_5_0_u_rate_table.g_copy[0].g_group[8].group_clk ...
         fail rules/Corner_Spacing/M4: 5 ...
         fail rules/Corner_Spacing/M5: 2 ...

Every routing marker pairs a signal net with a trunk net. The router does not judge corner-to-corner
spacing against special wires, so the held route left those corners between the new signal wires and the
held trunk wiring, as the ECO's route session does against its held nets (``flow/config.mk``, ECO
section). The next section tries the ECO's own cure on them.

Rule check and reroute after the splice (run trunk-clean-1)
-----------------------------------------------------------

``trunk_clean.tcl`` runs after the splice. It checks the whole die with the router's rule check
(``drt::check_drc``) in 4 x 3 tiles with 1 um of overlap, takes the markers that touch a trunk net, and
routes the signal nets in them again with every other net held, in the ECO's route and check sessions
(now ``flow/eco_route.tcl``, shared by both). Each marker's gap, widened by 3 nm, becomes a routing
blockage in the route session, so that the router's minimum spacing to the blockage keeps the corner
spacing to the trunk wire. After each route session the same tiled check judges the rerouted nets: held
signal nets in a marker with them join the next round, and corner markers against clock nets add their
gaps. The run started from ``5_2_route.odb`` of trunk-escape-1 (the spliced route before fill), at 14
threads, in a scratch folder with the flow's settings.

The first try found only 66 markers on trunk nets. The rule check writes a net name with its escapes
(``g_copy\[1\]``), and the marker parsing, which the ECO used too, read the sources as a Tcl list and
dropped the backslashes, so names with brackets matched no net. The parsing now keeps them. In the ECO
such a marker on a changed net was not seen as one. With the fix the seed check found the 130 corner
markers of sign-off's routing check (M2 15, M3 108, M4 5, M5 2), on 122 signal nets:

.. code-block:: text

   trunk_clean: 136 markers on trunk nets, 122 signal nets in them, 122 corner gaps (227 s)
   Route session: 948 s, peak memory 27251 MB, 17 violations, 17 of them on the routed nets
   Route mend: round 1, 6 held nets to route with the changed ones, 2 gaps freed
   Route session: 684 s, peak memory 21793 MB, 0 violations, 0 of them on the routed nets
   Route mend: round 2, 76 rule markers on the rerouted nets, 59 held nets to route with them, 15 new blockages
   Route session: 720 s, peak memory 22321 MB, 0 violations, 0 of them on the routed nets
   Route mend: round 3, 61 rule markers on the rerouted nets, 49 held nets to route with them, 6 new blockages

In the first round two signal nets shorted to trunk wires 0.03 to 0.14 um from their blocked gaps, where
the blockage took the only way to a pin. A route-session marker against a held clock net now frees the
gaps within 1 um for the rest of the run. The corner markers of the whole die, split by the router's
3.99 um check tiles, went as follows:

.. list-table::
   :header-rows: 1

   * - Whole-die check
     - signal and trunk net, inside a tile
     - two signal nets, inside a tile
     - two signal nets, within 40 nm of a tile edge
   * - after the splice
     - 135
     - 0
     - 125
   * - after round 2 (128 nets rerouted)
     - 18
     - 67
     - 131
   * - after round 3 (187 nets rerouted)
     - 10
     - 56
     - 127

The markers between two signal nets at tile edges are there before any reroute and lie at the check's
own tile edges, which sign-off's routing check leaves out; sign-off reported none of them on
trunk-escape-1. The others are real. Each reroute cleared most corners against the trunks, but the
rerouted nets made new ones against the held signal wires along their whole length (up to 20 um from the
first gaps), about one for every two rerouted nets, against one in fourteen for the ECO's short delay-cell
nets in trunk-escape-1. The real markers fell from 135 to 85 to 66 while the rerouted set grew from 122
to 236 nets, at 14 to 20 minutes a round. The run was stopped in round 4: at that rate the step would not
end within the route stage's time, and ``trunk_clean.tcl`` fails when its rounds
(``TRUNK_CLEAN_ROUNDS``, 6) leave a marker.

The router judges corner spacing only between the nets that one session routes, so any partial reroute
against held wiring leaves new corners at its edge. Of the 130 markers, 128 lie on M2 to M4, where the
escapes are, and 2 on M5. Routing the escapes in the same session as the signal nets, with only the M5
and M6 trunk wiring and the stubs held, would let the router judge those corners itself. That needs the
stubs to join the held trunk wiring without counting as a short between two nets in that session, and
was tried only in the 25 x 25 um window of the earlier trials (run trunk-escsig-w), with a scratch variant
of ``trunk_hold.py`` that moves each trunk pin to its escape net, gives the escape its stub as an M5 pin,
and holds the M5/M6 trunk route of the window trial. There the stub pins and the held trunk wiring that
lands on them counted as at least 49 shorts and 132 end-of-line markers between an escape and its own
trunk net after the first pass, and the router, which can move neither, still had 274 violations after six
passes and was stopped. The same window routed the old way had 12 corner markers between signal and trunk nets
once spliced. Routing the escapes with the signal nets therefore needs a way to present the joint that
the router accepts, which was not found.

Trunk wiring held as blockages (runs trunk-obs-w and trunk-obs-1)
-----------------------------------------------------------------

The router's rule check reported no corner marker against the trunk wiring while it was held as special
nets either, so the blindness follows the special wires, not the held state. In the same 25 um window,
``trunk_hold.py`` was changed to hold the trunk wiring as routing blockages (one per wire, patch and via
shape) and to keep the trunk nets special with no wires, so that the router leaves them alone. After the
splice, which now puts the design's own blockages back, the window had no corner marker between signal
and trunk nets, against 12 with the wiring held as special nets, and the route converged in 134 s
against 238 s (run trunk-obs-w).

Run trunk-obs-1 then ran the later half of ``trunk_steps.sh`` with these scripts from the trunk wiring of
trunk-escape-1 (the same escapes, stubs and M5/M6 route), at 14 threads in the copy of its build folder:

.. code-block:: text

   trunk_hold: 1276 trunk nets held as blockages, 69540 shapes and 11186 patches (11 s)
   violations by pass: 31799 / 3396 / 2145 / 45 / 6 / 6 / 0
   [INFO DRT-0267] cpu time = 06:30:17, elapsed time = 00:31:42, memory = 5933.38 (MB), peak = 37315.02 (MB)
   trunk_splice: 147219 blockages replaced by the design's 83
   trunk_clean: 7 markers on trunk nets, 2 signal nets in them, 1 corner gaps (215 s)
   Route mend: round 1, 2 rule markers on the rerouted nets, 1 held nets to route with them, 1 new blockages
   Route mend: round 2, 0 rule markers on the rerouted nets, 0 held nets to route with them, 0 new blockages
   trunk_clean: 3 signal nets routed again, no marker left on them (854 s)
   trunk_layers: PASS
   trunk_connected: 164986 routed nets extracted, 0 with pins cut off from their driver (0 pins)

The whole-die check after the splice found one corner marker and one end-of-line marker between a signal
net and a trunk net, against 130 corner markers with the special wires. The other five markers lie
within single trunk nets, where an escape's via stack meets its stub, as in the joined trunk wiring
above. The rule-check step routed the two signal nets again and, after one more round, left no marker on
them. The steps from the held route to the written ``5_2_route.odb`` took 53 min with a peak of 38.2 GB.

The flow's own steps then ran on it (fill, ``5_route``, the final report, ``make eco-step``, 14 threads,
ECO of commit a4f0c46). The final report read +3.1 ps of setup at SS, and the ECO's figures were:

.. code-block:: text

   [INFO FLW-0973] Clock round 1: arrivals 377.1 to 468.0 ps, skew 90.8 ps, mean 424.5 ps
   [INFO FLW-0975] Clock balancing: 8 cells swapped
   [INFO FLW-0960] before: slow setup WNS 3.1 TNS 0.0, hold WNS -1.3 TNS -2.4
   [INFO FLW-0960] before: fast setup WNS 315.4 TNS 0.0, hold WNS -2.9 TNS -5.5
   [INFO FLW-0987] Insertion: 35 endpoints below 5 ps, 35 delay cells, hold WNS slow 11.3 fast 5.2
   [INFO FLW-0961] ECO: 37 cells changed master, 69 nets to route again
   [INFO FLW-0976] Route mend: round 2, 10 rule markers on the rerouted nets, 10 held nets to route with them, 0 new blockages
   [INFO FLW-0976] Route mend: round 3, 6 rule markers on the rerouted nets, 6 held nets to route with them, 0 new blockages
   [INFO FLW-0976] Route mend: round 4, 7 rule markers on the rerouted nets, 5 held nets to route with them, 0 new blockages
   [INFO FLW-0976] Route mend: round 5, 7 rule markers on the rerouted nets, 5 held nets to route with them, 0 new blockages
   [WARNING FLW-0979] Route mend: 7 rule markers are left on the rerouted nets
   [INFO FLW-0960] after: slow setup WNS 5.9 TNS 0.0, hold WNS 10.7 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 315.4 TNS 0.0, hold WNS 5.2 TNS 0.0

The ECO's rounds did not converge this time. Its route sessions hold every other net as special wires, so
they have the same blindness to corner spacing as the held route had, and each round's rerouted nets made
new corner markers against held signal wires. Five of the seven markers left are corner markers on M3 and
M2 between signal nets (three of them on ``net18559``); the other two lie on ``net15304`` at the rule
check's own tile edge. The marker parsing now sees nets with escaped names, which it missed in
trunk-escape-1's ECO, and that may add to the count. The same cure as in the held route, the held wires as
blockages in the ECO's route session, was not tried.

On the ECO's database all five own checks passed, with ``check-rules`` clean (0 of 45,426 trunk shapes
beyond pin access, 0 trunk nets on M7, bands and padding clean), core skew 68.3 / 50.0 / 41.9 ps at SS,
TT and FF, and SLVT 19.12%; ``place-check`` and ``check-floorplan`` passed. The first ``check-scan`` failed
to build its simulator (an invalid precompiled header): the scratch script that started sign-off and the
own checks had been launched twice, and the two copies built in one folder. Sign-off stopped the second
copy at once (another run used its output folder), and ``check-scan`` alone in a clean folder then passed
(8 chains, 18,846 shifts, 0 misses). The sign-off command (own output folder, 11 cores, no ``--record``)
gave SIGNOFF FAIL with two failed checks, and every other check passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1180 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (107.45, 95.98) in rdoq
   FAIL  routing      4 of 6 items passed, 1526 s
         fail rules/Corner_Spacing/M2: 1 ... _006266_ and net22928 at 108.353 99.495 um
         fail rules/Corner_Spacing/M3: 4 ... _001312_ and _011492_ at 57.627 140.969 um, _002477_ and net18559 ...

The routing markers are exactly the five corner markers that the ECO left, and none involves a trunk net
(130 in trunk-escape-1). The trunk route itself is therefore clean at sign-off, and what remains is the
ECO's route session.

What was not run
----------------

- ``trunk_clean.tcl`` to its end in run trunk-clean-1, and the later stages on that database.
- ``trunk_steps.sh`` in one piece in these runs: the escapes and the M5/M6 route ran as scratch commands
  equal to the script's, and the held route, splice and import ran from a scratch copy of the script's
  later half. ``trunk_connected.py`` ran on the trunk wiring and on the final ``5_2_route.odb`` by hand
  (the same check as in the script).
- The hand-off views of this database.
- The trunk route's timing against the clock tree's estimates beyond the ECO's figures above.

Through make (runs trunk-make-1 and signoff-r3)
-----------------------------------------------

Run trunk-make-1 (commit 732b474) was the first ``make signoff`` with ``TRUNK_ROUTE = 1``, on signoff-r2's
stages up to global routing. Its escapes, trunk wiring and design DEF were the same files as trunk-escape-1's
(equal MD5), ``trunk_layers`` and ``trunk_connected`` passed, and its held route gave trunk-obs-1's violation
counts pass for pass; the machine was shut down during or just after the held route, and no later stage ran.

Run signoff-r3 (commit 938f5eb) is a whole ``make signoff`` from a clean checkout with the trunk route and the
ECO's route session holding the other nets as blockages. ``trunk_steps.sh`` ran in one piece in 100.7 min,
the rule-check step cleared the two signal nets in its markers in one round, and the sign-off command gave
SIGNOFF PASS with every own check passing, ``check-rules`` included (``runs/signoff-r3.rst``,
``runs/rules-signoff-r3.rst``).
