Clock tree on the placement of place-h3r
========================================

Run ``cts-r1`` took the placed database of ``place-h3r`` (commit 521a5e0) through ``make step
STEP="do-4_1_cts do-4_cts" FLOW_VARIANT=r1 NUM_CORES=8`` at commit b3d0668. It took 63.5 minutes and 4.5 GB.

Tree settings
-------------

Three trees were built first on copies of the same placement with ``RDOQ_CTS_TREE_ONLY=1``, which stops the
stage before timing repair, and the register clock arrivals were read at SS with placement parasitics and no
derates:

==============================================  ===========  =================  ==================
tree builder settings                           leaf groups  1% to 99% (ps)     latest register
==============================================  ===========  =================  ==================
stock clustering, BUFx4, BUFx8 and BUFx12       2,394        503.6 to 540.8     573.0 ps
clusters of 10 sinks within 25 um               2,221        501.4 to 539.3     601.0 ps
clusters of 16 within 30 um, BUFx8 and BUFx12   1,937        500.4 to 539.9     599.9 ps
==============================================  ===========  =================  ==================

Smaller clusters did not narrow the bulk and made the latest groups later, so the stock settings stay. The
latest registers of every tree sit behind a few clock gates that the tree builder hangs deep in its tree
(their group means ran 35 to 60 ps after the ungated mean). ``flow/balance.tcl`` now moves the clock pin of
each gate more than 25 ps late up one level, onto the net that feeds its buffer, in two passes, before it
delays the early gates as before:

.. code-block:: text

   [INFO FLW-0952] Advancing pass 1: 7 late gates moved up one level in all, ungated mean 513.4 ps
   [INFO FLW-0952] Advancing pass 2: 14 late gates moved up one level in all, ungated mean 513.4 ps
   [INFO FLW-0950] Balancing pass 1: ungated mean 513.4 ps, group means 450.3 to 561.9 ps
   [INFO FLW-0950] Balancing pass 2: ungated mean 513.4 ps, group means 498.9 to 560.8 ps
   [INFO FLW-0951] Balancing added 202 buffers, group means 503.5 to 559.3 ps

The macros' clock buffers are now made in the database beside the nearest leaf buffer: made by
``insert_buffer`` after the pin move, they stopped the stage with ``EST-0104 inconsistent parasitics state``.

Repair
------

Setup was repaired on the worst 10% of the failing endpoints, then hold with a margin of 10 ps at both
corners. The platform bars every ``xp`` cell; the hold repair now may use the delay cells HB1xp67 to HB4xp67.

.. code-block:: text

   [INFO RSZ-0094] Found 487 endpoints with setup violations.
   Took 336 seconds: repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp -verbose
   [INFO RSZ-0046] Found 14284 endpoints with hold violations.
   Took 2878 seconds: repair_timing -hold -hold_margin 10 -verbose

========================  ================  ================  ================
placement estimate        cts-h1r repaired  cts-r1 tree       cts-r1 repaired
========================  ================  ================  ================
setup WNS, SS             -22.2 ps          -65.4 ps          -4.0 ps
setup TNS, SS             -45.7 ps          -9,744 ps         -8.3 ps
hold WNS, SS              -71.2 ps          -75.2 ps          -41.0 ps
hold TNS, SS              -3,313 ps         -72,783 ps        -806.7 ps
hold WNS, FF              -45.8 ps          -70.5 ps          -32.0 ps
hold TNS, FF              -11,924 ps        -98,571 ps        -1,341 ps
cells legalized           168,303           (not legalized)   165,613
========================  ================  ================  ================

The hold repair took 48 minutes against 54 on ``cts-h1r`` and left a tenth of the hold TNS, with about 10,700
cells added in place of 15,314 buffers. It could not repair the scan input
``u_lane[1].u_trellis.g_state[0].u_state.path_rate_zero[3]$_DFF_P_/SI`` (-39.8 ps), and in its last third it
kept adding cells with the hold TNS standing at -1,363.7 ps.

Skew
----

The own check ``scripts/clock_skew.py`` on ``4_cts.odb``, with placement parasitics:

.. code-block:: text

   SS: 18726 register clock pins, arrival 498.7 to 569.0 ps
       10 macro clock pins, arrival 538.2 to 559.4 ps
   ok    SS: core skew 70.3 ps, registers alone 70.3 ps (at most 80 ps)
   ok    TT: core skew 52.4 ps, registers alone 49.0 ps (at most 80 ps)
   ok    FF: core skew 47.4 ps, registers alone 38.2 ps (at most 80 ps)

This is a placement estimate; the check that counts runs on the routed database.
