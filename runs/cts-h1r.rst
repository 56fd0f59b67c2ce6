Clock tree on the repaired placement
====================================

Run ``cts-h1r`` took the placed database of ``place-h1r`` through ``make step STEP="do-4_1_cts do-4_cts"
FLOW_VARIANT=h1r`` at commit a0c9091, with 6 threads. Of the two placements of commit 3142d3f, ``place-h1r``
was carried on: both came to 51.10% utilization (a miss of 53 +- 1 in ``make check-floorplan``) and both
failed ``place-check`` on the same ground fault above the keep-out, but only ``place-h1r`` met setup.

=========================  ==============  ==============
item                       place-h1        place-h1r
=========================  ==============  ==============
core clock WNS, SS         -64.9 ps        +2.0 ps
TNS                        -2,991 ps       0
utilization                51.10%          51.10%
place-check                ground fault    ground fault
=========================  ==============  ==============

Clock tree
----------

Before the tree is built, ``flow/cts_pre.tcl`` takes the twelve macro clock pins off ``clk``. After it,
``flow/cts_post.tcl`` hangs each pin on the leaf net of the register tree whose buffer stands nearest to it
(2 to 52 um away), reads the functional constraints again with the tree built and the test controls free,
balances the gated branches, buffers the test controls, and repairs setup, then hold, at the slow and fast
corners. Clock nets are estimated on M5 (``set_wire_rc -clock -layer M5``).

.. code-block:: text

   [INFO CTS-0098] Clock net "clk"        Sinks 307   Leaf buffers 78    Path depth 5 - 5
   [INFO CTS-0098] Clock net "clk_regs"   Sinks 5422  Leaf buffers 633   Path depth 6 - 7
   Took 53 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -buf_list ...

The tree builder treats the 307 clock gates as sinks of the ``clk`` tree and builds a tree of its own behind
each gate. It balances those trees against the ungated one only coarsely. Grouped by gate, the registers'
mean latency at SS ran from 453 to 582 ps against 533 ps for the ungated registers, while inside a group the
spread was under 10 ps. ``flow/balance.tcl`` therefore puts buffers in front of the clock pin of every early
gate, one per 20 ps short of the ungated mean, in two passes:

.. code-block:: text

   [INFO FLW-0950] Balancing pass 1: ungated mean 533.1 ps, group means 453.3 to 582.0 ps
   [INFO FLW-0950] Balancing pass 2: ungated mean 533.1 ps, group means 520.2 to 582.0 ps
   [INFO FLW-0951] Balancing added 193 buffers, group means 523.1 to 582.0 ps

The late groups are left as they are, so the group means still span 59 ps. The skew figure of the tree is
for the own check ``check-skew`` on the routed database.

Test controls
-------------

Through placement ``scan_en`` and ``test_mode`` are held at 0, so they reach their 18,800 loads unbuffered.
Freed, their slack at the core period was -109 ns on the trial database, and ``repair_design`` then
buffered them as long chains of 60 buffers. Because they are static in the functional mode and change only at
the 10 ns shift period, the flow adds ``set_false_path -setup -from [get_ports {scan_en test_mode}]`` after
reading the constraints, which stops setup repair from working on them. The committed constraints are not
changed, and sign-off times both modes with its own case analysis.

Repair
------

Setup was repaired on the worst 10% of the failing endpoints, then hold with a margin of 10 ps, both at the
slow and fast corners, and the result was legalized with the padding in force.

.. code-block:: text

   [INFO RSZ-0094] Found 489 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 427 seconds: repair_timing -setup -setup_margin 0 -repair_tns 10 -skip_last_gasp -verbose
   [INFO RSZ-0046] Found 14279 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15314 hold buffers.
   Took 3225 seconds: repair_timing -hold -hold_margin 10 -verbose

========================  ================  ================
placement estimate        tree              repaired
========================  ================  ================
setup WNS, SS             -67.6 ps          -22.2 ps
setup TNS, SS             -8,499 ps         -45.7 ps
hold WNS, SS              -118.5 ps         -71.2 ps
hold TNS, SS              -81,047 ps        -3,313 ps
setup WNS, FF             +259.7 ps         +244.9 ps
hold WNS, FF              -67.2 ps          -45.8 ps
hold TNS, FF              -105,500 ps       -11,924 ps
cells (no taps)           145,812 placed    168,303
cell area                 19,301 um2        21,678 um2
========================  ================  ================

The stage took 70 minutes, 54 of them in hold repair, which worked one endpoint a second. Most of the hold
misses were scan links (7,037 of about 9,300 endpoints below zero slack at FF on the tree were scan inputs), and with
the 10 ps margin the repair kept adding buffers long after the total had stopped falling. The cell area grew
12%, which puts the utilization near 56%.

The worst setup path left is ``scan_in[0]`` into the APB write data register at -22.2 ps, a path that exists
only while the flow leaves ``scan_en`` free, and the worst one of the core clock is the trellis cost register
``u_lane[1].u_trellis.res_cost[4]`` at -11.8 ps. The worst hold paths are the bin feed's inputs into the
context store:

.. code-block:: text

   Startpoint: bin_data[0] (input port clocked by clk)
   Endpoint: u_context_store.take_context[0]$_DFF_P_
     16.37  273.12 ^ clkbuf_leaf_314_clk_regs/Y (BUFx8_ASAP7_75t_L)     reference register, at the mean
     32.92  328.12 ^ clkbuf_leaf_135_clk_regs/Y (BUFx8_ASAP7_75t_L)     capture register
            -45.80   slack (VIOLATED)

The input delay counts from a register at the mean clock arrival, and the capturing register sits on the leaf
net that also carries register file 0's two clock pins, whose buffer took 33 ps against about 16 ps on other
leaves. The repair left these input paths as they were. Since this run, ``flow/cts_post.tcl`` gives each
macro a clock buffer of its own beside the nearest leaf buffer instead of loading the leaf net (commit
ef5d262, tried on this placement's tree: the macro clocks then arrive at 552 to 582 ps at SS, among the
registers), which has not yet run through a whole stage.

Skew
----

The own check ``scripts/clock_skew.py`` on the balanced tree (see the record ``grt-h1t``) gave 89.1 ps at
SS, a miss of 80 ps, and 68.3 and 60.3 ps at TT and FF. A trial that also delayed the whole ungated tree by
one buffer, towards the latest gated branch, moved both ends by the same 19 ps:

.. code-block:: text

   SS: 18726 register clock pins, arrival 521.6 to 609.6 ps (u_lane[1].u_front_end.skid_count[1]$_SDFF_PN0_/CLK
       to u_context_store.source_select[0]$_DFF_P_/CLK)
   MISS  SS: core skew 89.1 ps, registers alone 88.0 ps (at most 80 ps)

Both ends are ungated registers, so the remaining skew lies inside the ungated tree of the tree builder
(``clk_regs``, depth 6 to 7), and no more balancing of the gates will cure it. The trial was not kept. The
tree builder's own settings for that tree (cluster size and diameter, buffer list) are the next thing to try.

Scan hold padding
-----------------

Hold repair works one endpoint at a time. To shorten it, a variant ``h1rb`` put one BUFx2 per missing 10 ps
in front of every scan input that missed hold at FF, in one pass, before the repair. On the tree of this run
it added 18,436 buffers on 7,037 scan inputs and left FF hold at -28,385 ps TNS. The repair above reached
-11,924 ps with 15,314 buffers. At 2.6 buffers per scan input the padding cost more area for less, so the
variant was stopped and the padding was not kept in the flow.

Picture
-------

``make images FLOW_VARIANT=h1r`` drew the placed database of ``place-h1r`` as a cell density map. The committed
``doc/images/rdoq_placed.png`` has since been drawn again from ``place-h3r`` (see the placement record). No
routed picture exists yet.
