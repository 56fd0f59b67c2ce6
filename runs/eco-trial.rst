Trial of the ECO script
=======================

Run ``eco-trial`` ran ``flow/eco.tcl`` of commit 9f175be up to its detailed routing, on the global-route
database of ``grt-h1r`` standing in for a routed one (FLOW_VARIANT ``ecotest``, through ``make step
STEP="run RUN_SCRIPT=..."``). Since that database has no wires, the copy of the script used placement
parasitics in place of the extraction, and a hold margin of -1,000 ps kept the hold repair out. It was meant
to find faults in the script before the first routed database exists, and judges no timing.

.. code-block:: text

   [INFO FLW-0960] before: slow setup WNS -22.2 TNS -45.7, hold WNS -71.2 TNS -3313.2
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 5 instances: 4 up, 0 up match, 0 down, 1 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0961] ECO: 18 nets to route again
   global_route -end_incremental
   [INFO FLW-0960] after placement, before routing: slow setup WNS -22.2 TNS -22.2, hold WNS -71.2 TNS -3313.2

The incremental global route, the repair, the legalization of only the new and resized cells (0.4 um at
most) and the removal of the changed nets' wires ran without error. Extraction of a routed database,
detailed routing, fill, the final report and the GDS of the ECO variant have not run yet.
