Global routing of the clock tree database
=========================================

Run ``grt-h1t`` judged congestion on the real placement while the timing repair of ``cts-h1r`` was still
running. It took the database that ``cts-h1r`` saved once its tree was built and balanced
(``4_1_cts_tree.odb``: macros on the register tree, 193 balancing buffers, test controls buffered, no timing
repair yet), legalized it, wrote it with the functional constraints as ``4_cts.odb`` of FLOW_VARIANT
``h1t``, and ran ``make step STEP=do-5_1_grt FLOW_VARIANT=h1t NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=1`` at
commit d505de9. The hold buffers that the repair adds (about 14,000) are not in it.

Congestion
----------

The router needed 11 of its 30 extra iterations and ended without overflow on any layer, with the M7 band
blockages in force:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1114085        520382           46.71%             0 /  0 /  0
   M3             1534765        482158           31.42%             0 /  0 /  0
   M4             1184421        348036           29.38%             0 /  0 /  0
   M5             1200445         60479            5.04%             0 /  0 /  0
   M6              824844        104500           12.67%             0 /  0 /  0
   M7              622872           214            0.03%             0 /  0 /  0
   Total          6481432       1515769           23.39%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1123006 um
   [INFO GRT-0014] Routed nets: 151877

M2 carries almost half of its capacity and M5 to M7 are nearly empty, so the layer adjustment of 0.25 on
every layer leaves room. The stage took 12 min 20 s with 8 threads and 4.5 GB, of which ``pin_access``
took most and ``global_route`` 214 s.

Clock layers
------------

Summed over the guides of the clock nets, the nets above the leaf level lie on M5 and M6 except for pin
access, and the leaf nets use the signal layers:

=============================  ======  ======  ======  ======  ======  ======
guide length (um)              M2      M3      M4      M5      M6      M7
=============================  ======  ======  ======  ======  ======  ======
nets to buffers                0       48      650     12,292  14,000  2
nets to clock gates            0       0       79      415     488     0
leaf nets                      20,622  21,002  7,114   140     114     0
=============================  ======  ======  ======  ======  ======  ======

One guide of one gcell (2 um) on M7 belongs to a net above the leaf level. It was not traced further here,
and the rules check of the routed database is what judges it.

Skew of this tree
-----------------

The own check ``scripts/clock_skew.py`` ran on this database with placement parasitics:

.. code-block:: text

   SS: 18726 register clock pins, arrival 502.3 to 590.2 ps
       10 macro clock pins, arrival 558.5 to 591.4 ps
   MISS  SS: core skew 89.1 ps, registers alone 87.9 ps (at most 80 ps)
   ok    TT: core skew 68.3 ps, registers alone 65.9 ps (at most 80 ps)
   ok    FF: core skew 60.3 ps, registers alone 53.6 ps (at most 80 ps)

The balancing raised only the early gated branches to the ungated mean (533 ps). The late end is now a few
gated branches of the context store (up to 590 ps) and the early end the ungated registers of lane 1's front
end (502 ps). Raising the ungated tree and the early gates towards the late groups, or taking buffers out
ahead of the late gates, should bring SS under 80 ps. That was not tried in this session.

What was not checked
--------------------

Timing at global-route parasitics was not reported for this database, since it lacks the timing repair.
Detailed routing was not started (see the trial record ``route-trial`` for its memory).
