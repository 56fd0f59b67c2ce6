Global route of cts-r1
======================

Run ``grt-r1`` took the clock tree database of ``cts-r1`` through ``make step STEP=do-5_1_grt FLOW_VARIANT=r1
NUM_CORES=8`` at commit b3d0668, with the stage's timing repair at global-route parasitics at both corners
(``SKIP_INCREMENTAL_REPAIR`` left at 0). It took 34.9 minutes and 6.0 GB.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1068617        529224           49.52%             0 /  0 /  0
   M3             1480412        506404           34.21%             0 /  0 /  0
   M4             1140029        330304           28.97%             0 /  0 /  0
   M5             1159416         66299            5.72%             0 /  0 /  0
   M6              795585         95331           11.98%             0 /  0 /  0
   M7              599891           490            0.08%             0 /  0 /  0
   Total          6243950       1528052           24.47%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1139521 um

No overflow, with the M7 band blockages in force. The timing repair at global route:

.. code-block:: text

   [INFO RSZ-0094] Found 925 endpoints with setup violations.
        0* | ... |  -68.910 |   -27651.5 |   -20724.6 |    925 | u_lane\[1\].u_trellis.g_state\[1\].u_state.path_rate_even\[10\]$_DFF_P_/D
     final | ... |  -21.923 |   -11517.0 |      -37.9 |      4 | u_apb_regs.u_slave.prdata\[26\]$_SDFFE_PN0P_/SI
   [INFO RSZ-0046] Found 307 endpoints with hold violations.
     final |       0 |     393 |            0 |    +0.1% |  10.010 |   0.000 | u_lane[1].u_front_end.hold0_valid$_SDFF_PN0_/SI
   Took 1178 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 10 -verbose

Setup with global-route parasitics opened at -68.9 ps against -4.0 ps at the placement estimate of the clock
tree stage, on the trellis's rate registers, and the repair of the worst 10% of the failing endpoints brought
it to -21.9 ps. The worst endpoint left is a scan input of the APB read data, a path from ``scan_in`` that the
flow times at the core period only because it leaves ``scan_en`` free. Hold was repaired to the 10 ps margin
at both corners with 393 buffers.

Detailed routing was started on this database with 8 threads and nothing else running.
