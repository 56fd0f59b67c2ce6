Trial of the routing stages
===========================

Run ``route-trial`` tried the scripts of the clock tree and routing stages on an older placed database while
the placements of commit 3142d3f were still running. It took the database of ``place-4`` (commit 26e3071,
FLOW_VARIANT ``dev``, a copy of that placement) through the clock tree, global routing and the start of
detailed routing. Its figures are of the old RTL and decide only how the stages are set up.

Clock tree
----------

The first attempt read the constraints again after the tree with the test controls free and went straight to
setup repair. ``scan_en`` and ``test_mode``, held at 0 through placement, were still unbuffered nets of about
18,000 loads:

.. code-block:: text

   [INFO FLW-0941] tree: slow setup WNS -109010.2
   ... | -109010.172 | ... | u_context_store.g_shadow\[177\].u_gate.u_icg/SE

The second attempt ran ``repair_design`` first. It buffered both nets as chains of about 60 buffers, and the
worst paths became ``test_mode`` and ``scan_en`` against the one-period bounds between the clocks
(-5,126 ps to ``pready``, -1,902 ps to the ``pclk`` reset synchronizer). Both controls are static in the
functional mode, so the flow now excludes their setup paths after reading the constraints (see the clock tree
record of ``cts-h1r``). Setup repair on this old netlist then started at -274 ps and was stopped at -144 ps
after 920 iterations, since the trial needed only the tree.

The register latencies of this tree, grouped by clock gate, showed the gated branches spread over 435 to
557 ps against 491 to 546 ps for the ungated registers. This led to the gate balancing in
``flow/balance.tcl``. The option ``-balance_levels`` of the tree builder changed nothing.

Global routing
--------------

Global routing ran on the tree without incremental repair (``SKIP_INCREMENTAL_REPAIR=1``), with
``set_routing_layers -signal M2-M7 -clock M5-M6`` and a layer adjustment of 0.25, and the M7 band blockages
in force. It needed 11 of its extra iterations and ended without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              981349        458455           46.72%             0 /  0 /  0
   M3             1370909        426850           31.14%             0 /  0 /  0
   M4             1052190        322917           30.69%             0 /  0 /  0
   M5             1078120         64469            5.98%             0 /  0 /  0
   M6              745761        115286           15.46%             0 /  0 /  0
   M7              559322           308            0.06%             0 /  0 /  0
   Total          5787651       1388285           23.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1024149 um

The clock layer range applies to the nets above the leaf nets only. Summed over the guides, the nets that
drive no register lie on M5 and M6 except for pin access on M3 and M4, and the leaf nets use the signal
layers:

=============================  ======  ======  ======  ======  ======
guide length (um)              M2      M3      M4      M5      M6
=============================  ======  ======  ======  ======  ======
nets to buffers                0       87      744     12,232  14,172
nets to clock gates            0       4       169     601     852
leaf nets                      19,677  20,968  7,914   201     365
=============================  ======  ======  ======  ======  ======

The stage took 13 minutes, of which ``pin_access`` took 9.

Detailed routing
----------------

Detailed routing with 6 threads spent another 8 minutes on pin access, and then grew quickly in memory in its
first iteration:

.. code-block:: text

   Completing 10% with 0 violations.     elapsed time = 00:02:54, memory = 15415.34 (MB).
   Completing 20% with 0 violations.     elapsed time = 00:05:11, memory = 26243.42 (MB).
   Completing 30% with 7630 violations.  elapsed time = 00:08:14, memory = 29999.27 (MB).

With 7 GB of the machine's 48 GB left free for every other job, the run was stopped at 30% of the first
iteration. Detailed routing of this block needs either the machine to itself or fewer threads, and about
half an hour for the first iteration alone. Fill, the final report, the GDS and the ECO stage were therefore
not reached. The ECO script was later run as far as its detailed routing (see ``eco-trial``).
