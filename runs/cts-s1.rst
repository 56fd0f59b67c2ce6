Clock tree and global route of place-s1
=======================================

Run ``place-s1`` built the design from synthesis with the grid of ``ir-g1`` (commit 2738103): utilization 52.95%,
setup +3.4 ps after the placement repair, and the floorplan check, the placement check and the early sign-off run
passed. The clock stage (``cts-s1``, glibc, 8 threads, 56.5 minutes) then placed each macro's clock buffer beside
the macro's pin and sized the tree for slew:

.. code-block:: text

   [INFO FLW-0942] u_lane\[0\].u_traceback.g_bank\[0\].u_index_bank.u_ram on a buffer beside clkbuf_leaf_293_clk_regs, 56.8 um away
   [INFO FLW-0951] Balancing added 93 buffers, group means 484.0 to 544.3 ps
   [INFO FLW-0945] Clock slew round 1: 13 drivers over the target, 13 resized
   [INFO FLW-0945] Clock slew round 2: 8 drivers over the target, 0 resized
   [INFO FLW-0941] repaired: slow setup WNS -0.5
   [INFO FLW-0941] repaired: fast hold WNS -27.1

The eight drivers left over 55 ps at the slow estimate are at the largest size or behind a clock gate. The own
skew check on the clock-tree database, with placement parasitics, gave 73.6 ps at SS, 53.5 ps at TT and 45.5 ps
at FF (cts-r1: 70.3, 52.4, 47.4).

Global route (``grt-s1``, 14 threads, 29.6 minutes) had no overflow with the new layer reserves and the new grid,
and its repair took setup from -29.1 ps to +0.07 ps and hold to +10.0 ps with 394 buffers:

.. code-block:: text

   M2              591264        341940           57.83%             0 /  0 /  0
   M4             1019079        429400           42.14%             0 /  0 /  0
   M5             1257363        129347           10.29%             0 /  0 /  0
   M7              600893           873            0.15%             0 /  0 /  0
       final |       0 |     394 |            0 |    +0.1% |  10.014 |   0.000 | u_context_store.g_shadow[189].entry[3]$_DFF_P_/SI
