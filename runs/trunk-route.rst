Clock trunks routed ahead of the signal nets
============================================

The rules check wants every clock trunk net (a clock net between tree cells) on M5 and M6, with M1 to M4
only within 1 um of a pin of its net and nothing on M7. The detailed router does not keep them there, even
alone (``runs/trunk-guides.rst``), and it rips up wires of type FIXED. The scripts in ``flow/trunk/``
therefore route the trunk nets in a pass of their own, between global and detailed routing, and then hold
their wires as special nets while the other nets are routed:

.. list-table::
   :header-rows: 1

   * - Script
     - Step
   * - ``trunk_prep.py``
     - Lists the trunk nets as the rules check finds them, writes the whole design as DEF, and writes a
       database with the trunk nets alone, the cells near their pins and the macros, and obstructions on
       M2, M3 and M4 everywhere but a window around each trunk pin. With ``--access``, the opening is a
       small square around the access point that the router picks for each pin instead.
   * - ``trunk_route.tcl``
     - Routes that database on M2 to M6, so M7 is closed.
   * - ``trunk_layers.py``
     - Gives the rules check's trunk figures for a list of nets, special wires included, and fails on any
       miss.
   * - ``trunk_hold.py``
     - Loads the design from LEF and DEF, makes each trunk net special with its routed shapes (patches
       too) as special wires, and runs the flow's detailed route on the other nets.
   * - ``trunk_splice.py``
     - Takes the trunk nets out of the routed DEF's special nets and puts their own regular wiring back
       into its nets.
   * - ``def_to_odb.tcl``, ``trunk_steps.sh``
     - Turns the spliced DEF into ``5_2_route.odb``, and runs every step in order.

The input of every run below is a scratch copy of ``5_1_grt.odb`` of variant ``m2`` (run grt-collapse2),
with 1,282 trunk nets and 5,078 trunk pins. The runs used 6 threads under the memory watch.

Attempt A: trunk nets alone, M2 to M4 open only at their pins
-------------------------------------------------------------

.. code-block:: text

   openroad -python -exit flow/trunk/trunk_prep.py 5_1_grt.odb trunk.odb trunk_nets.txt --def design.def
   trunk_prep: 163489 other signal nets removed
   trunk_prep: 108287 cells removed, 64120 kept
   trunk_prep: 6343 obstructions on each of M2, M3, M4
   set_routing_layers -signal M2-M6 -clock M5-M6
   detailed_route -droute_end_iter 1 -verbose 1

Cells stay when they lie within 0.5 um of a window, since standard cells carry shapes on M1 and M2 only.
The windows have a margin of 0.6 um, so a shape inside one window lies within 0.85 um of that pin. The
first run allowed up to fifteen passes (``-droute_end_iter 14``, passes 0 to 14). It was stopped during the second pass, because the passes took 23 and about
30 min each and the result would not have been written before the machine was needed for another run.
The run that gave the result stopped after two passes (``-droute_end_iter 1``). It took 52 min 54 s with
a peak of 25.2 GB (``/usr/bin/time``). Memory swung between 4 and 24 GB within each pass, although only
the trunk nets were routed. Violations after each pass:

.. code-block:: text

   pass 0: 1504 (Metal Spacing 341, Short 391, Recheck 282, CutSpcTbl 294, eolKeepOut 165, EOL 31)
   pass 1:   68 (CutSpcTbl 39 with 34 on V5, Metal Spacing 26, Short 2, eolKeepOut 1)

The trunk figures come from ``trunk_layers.py`` for the same 1,282 nets. The signoff-c2 and eco-s2 rows
come from the rules check (``runs/rules-signoff-c2.rst``, ``runs/rules-eco-s2.rst``). Those runs routed
every net at once, on a tree that differs a little from m2's.

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk nets
     - M1-M4 shapes beyond pin access
     - Nets on M7
     - M2 / M3 / M4 / M5 / M6 (um)
   * - signoff-c2, ``6_final.odb``
     - 1,287
     - 1,018 of 46,140
     - 33
     - 620 / 1,048 / 1,990 / 12,522 / 13,217
   * - eco-s2, ``6_final.odb``
     - 1,290
     - 1,056 of 46,054 (M2 45, M3 127, M4 884)
     - 39
     - 625 / 1,057 / 2,000 / 12,444 / 12,660
   * - trunk-route-a, after two passes
     - 1,282
     - 610 of 45,512 (M2 48, M3 83, M4 479)
     - 0
     - 655 / 1,047 / 1,390 / 12,564 / 13,767

The lengths count the metal of vias, as the rules check does. The router's own totals after pass 1 were
M2 345, M3 653, M4 868, M5 11,865 and M6 13,378 um, and nothing on M7.

With M7 closed, no trunk net reaches M7, and the M4 length is 30% below signoff-c2's. However, 610 shapes
still lie beyond pin access. All 610 lie inside the union of the windows, so the router kept to the
obstructions. The cause is that windows of different trunk nets touch: every one of the 1,282 nets has a
window that touches (within 0.1 um) a window of another trunk net. A tree buffer's input and output pins,
for instance, sit in one cell and belong to two trunk nets. The windows merge into corridors on M2 to M4,
and a net can run along a corridor that other nets' pins opened. Measured from the nearest pin of their own
net, the 610 shapes reach from 1.0 to 22.5 um (median 1.76 um, 90% within 5.5 um). A grouping in which no
two nets of a group have touching windows needs 15 groups at a 0.6 um margin and 11 at 0.3 um, because every
trunk net touches another. Routing in groups would therefore cost 11 or more router runs.

Attempt A therefore keeps the trunks off M7, but it does not meet the pin access rule as it stands.
Attempt C below narrows the windows to 0.15 um, and attempt B opens only a via-stack footprint at each pin.

Attempts B and C
----------------

Both ran on the same scratch copy of ``5_1_grt.odb`` as attempt A, with the trunk nets alone, 6 threads and
two router passes at most. Attempt B was to route the trunk nets on M5 and M6 alone and reach their pins
through the router's via-access options. The router found no path to the pins that way, so B went on to the
nearest variant. It opens M2 to M6 to the router as attempt A does, but closes M2 to M4 everywhere except a
via-stack footprint at each pin. Attempt C is attempt A with windows of 0.15 um. This record first named as
C a trunk route drawn from the M5 and M6 global-route guides, with a via stack at each pin. That was not
tried. The held-net route further below takes its trunk wiring from any of these runs.

Attempt C's database was written by ``trunk_prep.py`` before its ``--access`` option was added, and
attempt B's by the script as it stands now. The option made the script load the database through an
OpenROAD session and remove the other nets before it opens the windows. With pin windows the script still
writes the same obstructions and cells as before, as checked at 0.6 um against attempt A's database and at
0.15 um against attempt C's.

Attempt B: trunk nets on M5 and M6, M2 to M4 open only for a via stack
----------------------------------------------------------------------

This build's ``detailed_route`` and ``pin_access`` both take ``-via_access_layer``,
``-via_in_pin_bottom_layer`` and ``-via_in_pin_top_layer``. The first run (trunk-route-b1) used attempt A's
database with its obstructions removed, since M2 to M4 were closed to routing anyway:

.. code-block:: text

   set_routing_layers -signal M5-M6 -clock M5-M6
   detailed_route -droute_end_iter 1 -verbose 1 -via_access_layer M1 \
       -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1

Pin access found an access point on each of the 5,076 cell pins (``#stdCellPinNoAp = 0``), with 508 valid
via access points against 945 when M2 is a routing layer. The first pass then failed at the pins, as run
trunk-alone had without the options:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_3_4_0_u_rate_table.g_copy\[0\].g_group\[16\].group_clk in worker of routeBox ( 7980 71820 ) ( 11970 75810 ).
   Failed to find a path between pin clkbuf_4_8__f_u_rate_table.g_copy\[0\].g_group\[16\].group_clk/A and source aps:
   ( 415 729 4 ) (Idx) / ( 9372 75810 ) (coords)

It printed 128 such errors within about a minute while its memory rose to 26.7 GB, and it was stopped
there without a result. Only M1 was given to the three options, and with them the router still did not stack vias
from the M1 pins up to M5.

The nearest variant routes on M2 to M6 as attempt A does, and closes M2 to M4 everywhere except a square of
0.1 um half-size around each trunk pin's access point. ``trunk_prep.py --access`` takes the access points
from a ``pin_access`` run on the trunk nets alone, with every cell still in place:

.. code-block:: text

   openroad -python -exit flow/trunk/trunk_prep.py 5_1_grt.odb trunk.odb trunk_nets.txt --access 0.1 --window 0.15
   trunk_prep: 5076 access-point windows of 0.10 um half-size, 2 port windows of 0.15 um margin
   trunk_prep: 137404 cells removed, 35003 kept
   trunk_prep: 8216 obstructions on each of M2, M3, M4

At 0.1 um, 1,188 of the 5,076 footprints touch a footprint of another trunk net (2,980 pin windows do at
0.15 um), and no opening shared by two or more nets spans more than 0.85 um corner to corner. A shape that
stays in the openings at its own pin therefore meets pin access. At 0.08 um 459 footprints touch, and at
0.12 um 7 shared openings span more than 1 um.

The run with two passes (trunk-route-b2) was stopped by the memory watch 24 min into the first pass, at
80% of it with 13,783 violations, while other jobs held much of the machine's memory. The first pass alone
then ran again (trunk-route-b3) in 27 min 49 s with a peak of 23.3 GB. No time was left for a second pass
before the machine was needed for another run.

.. code-block:: text

   pass 0: 18442 (Metal Spacing 10812, eolKeepOut 3749, Short 2571, CutSpcTbl 532, EOL 508, Recheck 270)

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk nets
     - M1-M4 shapes beyond pin access
     - Nets on M7
     - M2 / M3 / M4 / M5 / M6 (um)
   * - trunk-route-a, after two passes
     - 1,282
     - 610 of 45,512 (M2 48, M3 83, M4 479)
     - 0
     - 655 / 1,047 / 1,390 / 12,564 / 13,767
   * - trunk-route-b3, after one pass
     - 1,282
     - 307 of 47,170 (M2 6, M3 18, M4 283)
     - 0
     - 368 / 522 / 674 / 13,910 / 15,198

The router's own totals after pass 0 were M2 64, M3 113, M4 101, M5 12,930 and M6 14,567 um, and nothing
on M7.

The footprints leave the router too little room. Of the 307 shapes beyond pin access, on 32 nets, 296
overlap an obstruction and only 11 lie in the open footprints. Of the 17,630 entries in the router's
violation report, 14,854 name an obstruction, and 14,464 of the 18,442 violations lie on M4 (Metal Spacing
8,995 and eolKeepOut 3,506 there). This suggests that the M4 landing of a via stack, with its spacing and
end-of-line rules, does not fit in a 0.2 um square, so that the first pass ran wires through the
obstructions. Whether later passes would pull them back inside the footprints was not run. A larger
footprint gives more room, but at 0.12 um some shared openings already span more than 1 um.

Attempt B therefore gives no trunk route that meets the pin access rule, and after one pass its wiring is
far from clean (attempt C had 2,294 violations after its first pass).

Attempt C: attempt A with 0.15 um windows
-----------------------------------------

.. code-block:: text

   openroad -python -exit flow/trunk/trunk_prep.py 5_1_grt.odb trunk.odb trunk_nets.txt --window 0.15
   trunk_prep: 5078 pin windows, 0.15 um margin
   trunk_prep: 130054 cells removed, 42353 kept
   trunk_prep: 7763 obstructions on each of M2, M3, M4
   set_routing_layers -signal M2-M6 -clock M5-M6
   detailed_route -droute_end_iter 1 -verbose 1

Before the route, the windows were counted as for attempt A, with windows less than 0.1 um apart counted
as touching:

.. list-table::
   :header-rows: 1

   * - Margin (um)
     - Windows that touch a window of another net
     - Groups without touching windows
     - Largest opening shared by two or more nets (um)
   * - 0.6
     - 4,175 of 5,078
     - 15
     - 38.7
   * - 0.3
     - 3,716
     - 11
     - 16.8
   * - 0.2
     - 3,337
     - 9
     - 8.3
   * - 0.15
     - 3,266
     - 9
     - 6.1

Every trunk net still has a window that touches one of another net, because a tree buffer's input and
output pins lie closer than twice the margin. The shared openings shrink, however, from a median extent of
2.47 um at 0.6 um to 1.13 um at 0.15 um. Without the 0.1 um allowance, 2,980 windows touch at 0.15 um.

The route took 53 min 56 s with a peak of 23.7 GB, about as long as attempt A. Violations after each pass:

.. code-block:: text

   pass 0: 2294 (Metal Spacing 694, Short 531, CutSpcTbl 363, eolKeepOut 332, Recheck 301, EOL 73)
   pass 1:  554 (Metal Spacing 308, Short 83, eolKeepOut 77, CutSpcTbl 53 with 44 on V5, EOL 29, Recheck 4)

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk nets
     - M1-M4 shapes beyond pin access
     - Nets on M7
     - M2 / M3 / M4 / M5 / M6 (um)
   * - trunk-route-a, after two passes
     - 1,282
     - 610 of 45,512 (M2 48, M3 83, M4 479)
     - 0
     - 655 / 1,047 / 1,390 / 12,564 / 13,767
   * - trunk-route-c, after two passes
     - 1,282
     - 222 of 45,841 (M2 17, M3 6, M4 199)
     - 0
     - 494 / 677 / 941 / 13,132 / 14,494

The router's own totals after pass 1 were M2 192, M3 279, M4 399, M5 12,334 and M6 14,020 um, and
nothing on M7.

The tighter windows cut the shapes beyond pin access from 610 to 222 and the M4 length by a third, and no
net reaches M7. The 222 shapes belong to 83 nets. 191 of them lie only in windows of other nets' pins and
touch no window of their own net (in attempt A, 464 of the 610). The router takes a net down from M5 or M6
into whatever opening lies on its way, mostly for a short run on M4 (199 of the 222), so narrower windows
shorten the corridors but do not keep a net out of another net's window. The far shapes reach from 1.0 to
11.9 um from the nearest pin of their own net (median 1.66 um, 90% within 6.1 um), and two of them
overlap an obstruction. Routability suffers too. After two passes 554 violations remain against attempt
A's 68, and 469 of them lie on M4 and M5 (293 and 176), around the narrow windows.

Attempt C therefore does not meet the pin access rule either, and its trunk wiring is further from a
clean route than attempt A's.

The other nets routed around the held trunks
--------------------------------------------

``trunk_hold.py`` follows the method of the sign-off guide, Closing section, ECO part. The session loads
the design from DEF, not from the database, and each held net becomes special with its shapes as special
wires. The router never rips up special wires. The router's shapes come from ``dbWirePathItr``, which
skips the RECT patches that the router adds (8,984 on the trunk nets of run route-s2), so the script takes
the patches from the trunk DEF. Written back, a special net lists no pins in SPECIALNETS and keeps its
pins in NETS, and ``trunk_splice.py`` replaces that entry with the trunk DEF's own entry, pins and wiring.

A trial on a 25 by 25 um window (50 to 75 um by 75 to 100 um, 231 trunk pins) cuts the design down
after loading. The trunk cells outside the window stay, cut off from their other nets, so that the trunk
nets stay whole. The first trial (hold-w1) kept 6,593 cells and made the 1,282 trunk nets special with
45,872 shapes and 9,237 patches. The router then stopped at once with 1,753 errors (DRT-0218 and
DRT-0222), because the guides of the nets cut at the window's edge no longer reached their pins. The Tcl
call did not raise the error to Python, so the script went on and wrote the unrouted design. The script now
catches a failed ``detailed_route``, and in window mode it runs its own ``global_route`` instead of
reading ``route.guide``.

The splice and the import worked in that trial:

.. code-block:: text

   splice: 1282 held special nets removed, 1282 regular entries replaced, 1282 trunk nets written, 0 vias added
   trunk nets with identical wiring: 1282, differing: 0     (scratch comparison, dbWirePathItr shapes)
   trunk_layers.py: 610 of 45512 shapes beyond pin access, 0 nets above M6   (same as the trunk database)

On the held design itself (trunk nets special), ``trunk_layers.py`` counts 625 of 52,449 shapes, since
there the patches and whole via boxes count too.

The second trial (hold-w2) ran the same window with the corrected script: its own global route, then
the flow's ``detailed_route`` (``-droute_end_iter 14``) on 6 threads. It took 2 min 24 s in all, with a
peak of 3.9 GB:

.. code-block:: text

   trunk_hold: 1282 trunk nets held as special nets, 45872 shapes and 9237 patches
   violations by pass: 966 / 80 / 47 / 0
   other nets: 2871 routed, 0 unrouted, 776 with a single pin left in the window
   trunk nets with identical wiring after the splice: 1282, differing: 0
   trunk_layers figures on the spliced database: as on trunk-route-a
   held special wiring in the routed DEF: 1282 of 1282 trunk entries as written before routing

The router reached no violation with the trunk wires held, and it did not move them. The check at the
end of the router covers the new wires against the held ones. It does not judge the 68 violations that
the trunk wires brought from trunk-route-a, so the trunk route itself must converge before its wires are
held.

Flow changes not made
---------------------

The Makefile and ``flow/config.mk`` are unchanged. To use these steps, the route stage needs:

- a target between ``do-5_1_grt`` and ``do-5_2_route`` that runs ``flow/trunk/trunk_steps.sh
  $(RESULTS_DIR) <work folder> $(NUM_CORES)`` with TECH_LEF, SC_LEF and ADDITIONAL_LEFS exported, and
  writes ``5_2_route.odb``;
- ``SKIP_DETAILED_ROUTE = 1`` for ORFS's own step, or the target in its place, so that ORFS does not route
  the design again. The checks that ORFS runs after the router (antennas, ``design_is_routed``) would then
  have to run on the spliced database.

The database from the spliced DEF holds what DEF carries. Properties, dont_touch marks and the guides of
``5_1_grt.odb`` are not in it, and whether the later stages need them was not checked.

What was not run
----------------

- A trunk route to convergence (up to fifteen passes), and the trunk wires' violations after it.
- A route of the whole block with the trunks held. At the router's pace on this block (signoff-c2: 119 min
  on 14 threads), it needs about two hours. ``trunk_steps.sh`` scripts it, and its last step judges the
  result with ``trunk_layers.py``. As written, the script stops after the trunk route when
  ``trunk_layers.py`` fails, as it would on trunk-route-a's result today. ``trunk_steps.sh`` itself was not
  run. Attempt A's trunk route ran from a scratch copy of ``trunk_prep.py`` (which gives the same figures
  and net list) with two passes in place of ``trunk_route.tcl``'s 14. ``trunk_hold.py``, ``trunk_layers.py``
  and the splice (in a scratch copy that differs only in its messages) ran as they stand, and
  ``def_to_odb.tcl`` as a scratch copy. Whether the flow's ADDITIONAL_LEFS holds the R and SL cell LEFs,
  which ``trunk_hold.py`` needs, was not checked.
- A global route of the window that reads timing. The window trial's global route ran without it
  (GRT-0300).
- Attempt B on M5 and M6 alone with other values of the three via-access options than M1.
- A second pass of the access-point variant of attempt B, and footprints larger than 0.1 um.
- Drawing the trunk wires from the M5 and M6 global-route guides, with a via stack at each pin.
- A held-net route with the trunk wiring of attempt B or C.

A fourth attempt, which routes each trunk pin's escape to M5 on its own before the trunks, is in
``runs/trunk-escape.rst``. It replaced these scripts in the flow: ``trunk_prep.py``, ``trunk_route.tcl``
and ``def_to_odb.tcl`` were removed, and ``trunk_steps.sh`` now runs the new steps.

