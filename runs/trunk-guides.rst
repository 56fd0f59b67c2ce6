Clock trunk layers against the global-route guides
==================================================

The rules check of run signoff-c1 found 973 clock trunk shapes on M1 to M4 more than 1 um from a pin of their
net, and 40 trunk nets with wires on M7 (``runs/rules-signoff-c1.rst``). ``scripts/trunk_guides.py`` tells
the global router's part from the detailed router's: it reads a database that still holds the guides and,
for the rules check's trunk nets, counts the guides below M5 that span more than 3 um (pin access stacks span
one gcell, 0.57 um), and, where wires exist, whether each shape that the rules check counts lies inside a
guide of its own layer.

.. code-block:: text

   openroad -python -exit scripts/trunk_guides.py DATABASE

   database                            trunk nets  guides on M1-M4 > 3 um   trunk shapes beyond pin access   inside a guide   M7 nets (with an M7 guide)
   signoff-c1, 5_2_route.odb           1,290       67 (M4) on 32 nets        973 (M2 32, M3 91, M4 850)       231              40 (0)
   grt-reach6, 5_1_grt.odb (no wires)  1,287       72 (M4) on 32 nets        -                                -                -
   cts-reach6, 4_cts.odb (no guides)   1,287       the script fails: no guides

- Global routing keeps the trunks on M5 and M6 (``set_routing_layers -clock M5-M6``) but for 67 to 72 M4
  spans on 32 nets, mostly the last hop into a buffer's pin.
- 742 of the 973 shapes lie outside every guide of their layer, and no M7 wire had an M7 guide: the detailed
  router leaves the guides. Measured from the nearest pin of their net, 283 of the 973 shapes reach 1.0 to
  1.5 um, 316 reach 1.5 to 3 um and 374 reach farther, up to more than 10 um; 691 are shorter than 1 um.
  The router's access from an M1 pin up to M5 often runs along M4 for a few microns before it climbs.
- Among ``detailed_route``'s options (its help in this OpenROAD) only one bottom and one top routing layer
  exist, for all nets; no per-net layer limit was found, so better guides alone would not keep the trunks
  off M1 to M4.

Trunk nets routed alone (trial trunk-alone)
-------------------------------------------

To see whether the other nets push the trunks off their layers, a scratch copy of grt-reach6's
``5_1_grt.odb`` kept only the trunk nets and the supplies (163,459 nets removed, their pins left as
obstacles), and the detailed router ran its first pass on it (6 threads, 23 min, 17 GB, 998 violations).
``scripts/trunk_guides.py`` on the result (685 nets count as trunks there, since the removed leaf nets no
longer end the walk):

.. code-block:: text

   guides on M1 to M4 longer than 3.0 um: 12 on 8 nets (M4 12)
   trunk shapes on M1 to M4 beyond pin access: 411 (M2 24, M3 42, M4 345)
     of which inside a guide of their layer: 74 (M4 74)
   trunk nets with wires on M7: 33, of which with an M7 guide: 0

The router leaves the trunk layers with no other net in its way, so a separate routing run alone would not
help. With the routing layers set to M5 and M6 for that run (``set_routing_layers -signal M5-M6``), it
found no path down to the M1 pins (DRT-0255) and was stopped. A way that remains: obstructions on M2 to M4
everywhere but around the trunk nets' pins while the trunk nets are routed alone, then their wires held
as fixed while the other nets are routed. A first trial (trunk-obstructed: 6,343 obstructions on each of
M2 to M4 leaving 0.6 um around each of the 5,089 trunk pins, routing layers M2 to M6, 3 threads) reached
60% of the router's first pass with 772 violations, then its memory rose to 31 GB while the sign-off of run signoff-c2
ran beside it, and the memory watch stopped it; it gave no result.

The distance and length figures come from a scratch script run on signoff-c1's ``5_2_route.odb`` with the
rules check's own functions; they are not part of ``scripts/trunk_guides.py``.
