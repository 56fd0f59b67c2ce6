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
       M2, M3 and M4 everywhere but a window around each trunk pin.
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
first run asked for 14 passes. It was stopped during the second pass, because the passes took 23 and about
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

Attempt A therefore keeps the trunks off M7, but it does not meet the pin access rule as it stands. What
remains to try is a tighter window (0.15 to 0.2 um around the pin, about one via enclosure) so that
corridors break within 1 um. No run has tested whether the router still reaches every pin through such
windows.

Attempts B and C
----------------

Neither was run, because the router runs of attempt A took the time up to the point where the machine was
needed for another run. B would route the trunk nets on M5 and M6 only (``set_routing_layers -signal
M5-M6``) with pin access through ``-via_access_layer`` and ``-via_in_pin_bottom_layer`` /
``-via_in_pin_top_layer``. Without those options, that layer range stopped with DRT-0255 (run trunk-alone).
C would draw the trunk wires from the M5 and M6 guides, with a via stack at each pin. The held-net route
below takes its trunk wiring from any of the three.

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

- A trunk route to convergence (14 passes), and the trunk wires' violations after it.
- A route of the whole block with the trunks held. At the router's pace on this block (signoff-c2: 119 min
  on 14 threads), it needs about two hours. ``trunk_steps.sh`` scripts it, and its last step judges the
  result with ``trunk_layers.py``. As written, the script stops after the trunk route when
  ``trunk_layers.py`` fails, as it would on trunk-route-a's result today. ``trunk_steps.sh`` itself was
  not run. The trunk route ran from a scratch copy of ``trunk_prep.py`` (which gives the same figures and
  net list) with two passes in place of ``trunk_route.tcl``'s 14. ``trunk_hold.py``, ``trunk_layers.py``
  and the splice (in a scratch copy that differs only in its messages) ran as they stand, and
  ``def_to_odb.tcl`` as a scratch copy. Whether the flow's ADDITIONAL_LEFS holds the R and SL cell LEFs,
  which ``trunk_hold.py`` needs, was not checked.
- A global route of the window that reads timing. The window trial's global route ran without it
  (GRT-0300).
- Attempts B and C, and attempt A with tighter windows.

