Corner-to-corner spacing of the ECO's rerouted nets (runs eco-fixed, m2w and eco-nbr)
===================================================================================

Run m2v's sign-off found two corner-to-corner spacing violations (M2.S.6 and M3.S.6, 20 nm), both on nets
that the ECO stage had routed again in its route session (``runs/route-m2v.rst``). In that session every
other net is held as special wiring, and the router ended with no violation, so it does not judge
corner-to-corner spacing between its new shapes and the held special shapes. The trials below start from
the route session's input of run m2v (``held.def`` and the 22 changed nets). Run m2w repeats the whole ECO
stage on a copy of m2v's routed database (variant ``m2w``).

Held nets as regular wiring (run eco-fixed)
-------------------------------------------

The first trial kept every held net as a regular net with its wiring marked FIXED in place of special
wiring, on 8 threads. The global route gave guides to the 22 changed nets alone (136 guides), so the held
nets were left as they were. Pin access, however, ran over every instance (6 min 6 s, against a few
seconds in the m2v session), and the first router pass reached 10% after 5 min 55 s at 21.4 GB, because each
routing region now carried the held nets as nets. At that pace one pass takes about an hour, so the trial was
stopped there. It gave no result on the spacing.

Twice the spacing for the rerouted nets (run m2w)
-------------------------------------------------

The route session now gives the changed nets a non-default rule with twice the minimum spacing on M2 to
M7 (``create_ndr`` and ``assign_ndr``, widths unchanged), so that the distance to a held shape, corners
included, is at least 36 nm on M2 and M3 wherever the rule applies. If the wider session does not end
clean, the stage routes the nets again at the default spacing with warning FLW-0997. The first trial of
the whole stage stopped in the copy of the wires back into the database (FLW-0989), because the router
marks the segments at the pins of a net with a non-default rule as TAPER. The copy now skips that mark,
which is sound because the rule's widths are the default ones.

.. code-block:: text

   [INFO FLW-0987] Insertion: 11 endpoints below 5 ps, 11 delay cells, hold WNS slow 5.0 fast 5.1
   [INFO FLW-0980] Route session: 164760 nets held as 2797634 special shapes and 278650 patches, 22 nets to route
   [INFO DRT-0199]   Number of violations = 135.     (then 13, 10, 3, 3, 0)
   [INFO FLW-0984] Route session: 327 s, peak memory 7385 MB, 0 violations
   [INFO FLW-0969] ECO: 22 nets have new wires, 0 of them not changed by the ECO
   [INFO FLW-0960] after: slow setup WNS 7.9 TNS 0.0, hold WNS 5.1 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 317.0 TNS 0.0, hold WNS 4.9 TNS 0.0

The stage took 1,123 s on 6 threads with the final report and GDS. Sign-off then ran the checks that the
change can move (``--only drc,routing,slack,electrical``, 1,591 s on 4 cores, not recorded in
``runs/signoff.csv``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   OPEN  routing      4 of 5 items passed
         fail rules/Corner_Spacing/M2: 1 ... _010355_ and u_lane[1].u_rate_select.s3_cbf_rate[3] at 147.120 75.231 um
   OPEN  drc          3 of 4 items passed
         fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (147.12, 75.23) in rdoq

.. list-table::
   :header-rows: 1

   * - Figure
     - m2v (default spacing)
     - m2w (twice the spacing)
   * - M3.S.6 at 100.75, 39.45 um (``scan_in[5]``)
     - 1
     - 0
   * - M2.S.6 at 147.12, 75.23 um (``s3_cbf_rate[3]``)
     - 1
     - 1
   * - hold at SS / TT / FF (ps)
     - +5.1 / +6.2 / +1.5
     - +5.1 / +6.2 / +1.5
   * - setup at SS (ps)
     - +7.9
     - +7.9
   * - route session
     - 141 s, 9.0 GB
     - 327 s, 7.4 GB

The marker that is left lies at the driver's pin, not on the routed path. The session reached the output of
``_169456_`` through a new access point at (147.141, 75.249) um, a V1 with an M2 segment marked TAPER and a
patch rectangle to its west (x from 147.122 um). The router applies the default rule on TAPER segments, so
the wider spacing does not reach this shape, and the patch's corner lies diagonally within 20 nm of the held
M2 wire of ``_010355_``. In m2v's whole route the same net left ``_169456_`` through another access point, at
146.853 um, and was clean. The wider spacing therefore mends the markers along the routed paths but not
those at pin access points that the session chooses anew.

Neighbours as regular fixed wiring (run eco-nbr)
------------------------------------------------

A third trial kept the 1,254 held nets with a wire point within 1 um of a cell on a changed net as regular
nets with FIXED wiring, and held the rest as special wiring, with twice the spacing as in m2w. If the router
judged corner spacing against regular fixed wiring, it would have moved the patch. It did not: the session
ended clean (violations 186, 18, 12, 6, 6, 0), but ``s3_cbf_rate[3]`` left ``_169456_`` through the same
access point with the same kind of patch (x from 147.118 um). Pin access ran over every instance again, and
the session took 1,660 s with a peak of 22.9 GB, against 327 s and 7.4 GB for m2w. In the whole route of
m2v the router's table lists a ``Corner Spacing`` row, so it judges the rule between nets that it routes,
but none of the three sessions lists one.

What was not run
----------------

- A route session that judges corner spacing at the pins, for example with the neighbouring nets within a
  few micrometres ripped up and routed again as regular nets, or with the original access point kept for the
  unchanged pins of a changed net.
- A whole-database incremental route. Trial d3x showed that the router then routes the whole block again from
  its guides, about 90 minutes on this block.
