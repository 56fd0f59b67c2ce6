Flow mends for hold, data slew and port buffers (run n1)
=======================================================

Run n1 rebuilt the block stage by stage from synthesis with the mends that answer signoff-c2's hold and
slew misses, on 14 threads, into flow variant ``n1``: synthesis and floorplan (bit for bit place-s1's:
``1_2_yosys.v`` and ``2_floorplan.odb`` have the same MD5), placement, clock tree and global route. It was
not detail-routed, for the reason given under global route.

Placement (place-n1)
--------------------

Two changes reach placement:

- The scan_in ports get a BUFx2 at the port in the scan stitching step (``flow/scan_stitch.tcl``). The placer
  buffers the ports before the chains exist, when the scan_in ports have no load, so in signoff-c2
  ``scan_in[5]`` drove its first scan input through 14.6 fF of wire with no buffer (hold -12.7 ps SS, and
  ``port_buffers`` failed).
- The placer's buffer trees are limited to a fanout of 40 (``flow/place_pre.tcl``, placement only). In
  signoff-c2 136 pins were over the slew limit, most of them loads of ``net16083``. In RTL terms that net is
  the rate region decode of lane 1: ``u_lane[1].u_front_end.pd_d[3:0]`` through ``_141950_`` (NAND2x2) and
  ``_141953_`` (INVx11) selects the rate multiplexers of ``u_lane[1].u_rate_select`` (``pd_d < 2``,
  ``< 5``, ``< 10``), 1,252 loads in all. The placer built it a tree whose last buffer, ``place16085``
  (BUFx10), drove 112 of them across the lane, which routed over the limit. No RTL change was made.

.. code-block:: text

   [INFO RSZ-0034] Found 615 slew violations.
   [INFO RSZ-0035] Found 360 fanout violations.
   [INFO RSZ-0038] Inserted 2984 buffers in 633 nets.
   place-check: PASS
   check-floorplan: 0 misses (chains 0 to 7 run from each scan_in port through its buffer)
   signoff run --early on 3_place.odb: 5 passed

Slow setup after placement is +0.2 ps; utilization 52.92%.

Clock tree (cts-n1)
-------------------

The stage ran with both tree mends of ``runs/cts-balance.rst`` on (gate collapse at 4, slew sizing at the
tree's own pins) and took 53 minutes: setup -10.5 ps, hold -5.4 ps SS and -18.7 ps FF after its repair
(1,489 hold buffers). The tree builder's result on this placement is much later for the gated groups than on
place-s1's:

.. code-block:: text

   [INFO CTS-0036]  inserted 76 delay buffers              (cts-collapse2f on place-s1: 65)
   [INFO FLW-0953] Collapsing: 89 late gates drive their tree's second level, group means 438.3 to 636.7 ps
   [INFO FLW-0951] Balancing added 67 buffers, group means 503.6 to 626.1 ps

The own skew check gave 108.6 ps at SS (76.2 TT, 58.2 FF) on the stage's database, estimated from
placement. The latest groups sit behind chains of the tree builder's delay buffers: the front end's holding
registers (gate ``_260715_``, 30 registers, mean 592.3 ps) behind four, the rate table's group 4 of each copy
(144 registers, 575.7 and 567.6 ps) behind two, and the context store's shadow entries (550 to 555 ps) behind
six, against an ungated mean of 512.8 ps.

Three tree-only trials on the same placement (``RDOQ_CTS_TREE_ONLY=1``, 2 threads) tried the balancing
step's options:

.. code-block:: text

   run     gate collapse  delay-buffer trim  advancing passes  tree slew sizing   latest group mean   ungated mean
   n1      4              -                  2                 on                 626.1 ps            513.6 ps
   n1t     4              6 passes           4                 on                 601.1 ps            513.6 ps
   n1u     0              6 passes           4                 on                 603.0 ps            513.6 ps
   n1x     0              -                  2                 off                607.7 ps            513.6 ps

The trim takes out only the tree builder's one-load delay buffers above groups that are all late; it found
three. The other delay buffers on these paths drive several gates each. Moving late gates up more levels
loads their new nets, and the latest group barely moves. None of the options reaches the 80 ps target on
this placement, and the collapse (below) does harm. Skew stays open.

Global route (grt-n1)
---------------------

The stage ran 68 minutes. Before its steps slow setup was -1.6 ps and hold +10.2/+9.5 ps. After the slew mend
and the full global route that ends it, timing broke down:

.. code-block:: text

   [INFO FLW-0970] before mend: slow setup WNS -1.6 TNS -2.6, hold WNS 10.2 TNS 0.0
   [INFO FLW-0977] u_lane[0].u_front_end.beat[7]$_SDFFE_PN0P_/SI lacks 7.6 ps: 1 delay cells
   [INFO FLW-0970] after mend: slow setup WNS -107.2 TNS -1505.1, hold WNS -152.1 TNS -26785.9
   [INFO FLW-0970] after repair: slow setup WNS -48.4 TNS -160.7, hold WNS 8.9 TNS 0.0
   [INFO FLW-0972] after slew repair: 6 slew, 0 capacitance and 0 fanout violations

The clock path of a failing endpoint shows the cause: the collapse had given the ICGx1 of rate table group 25
its tree's second level, and after the reroute that gate drove 35.5 fF.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        7   45.4   49.0   40.7  284.9 ^ delaybuf_58_clk/Y (BUFx16f_ASAP7_75t_L)
        2   35.5  554.1  270.8  555.6 ^ u_rate_table.g_copy[0].g_group[25].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        4   16.7   49.2  143.5  699.2 ^ clkbuf_1_0_0_u_rate_table.g_copy[0].g_group[25].group_clk/Y (BUFx12_ASAP7_75t_L)

The six slew violations left after the stage are exactly the two collapsed group-25 gates of both copies and
their four loads (512 to 568 ps). No data pin is over the limit: the new slew repair after the timing repair
had nothing else to do. The clock gates are not resized (``ICG*`` is barred, since synthesis places them), so
the tree slew sizing cannot mend a loaded gate. ``RDOQ_BALANCE_COLLAPSE_FANOUT`` is therefore 0 again by
default. Run n1 was not detail-routed; variant ``n2`` repeats its clock tree and global route from the same
placement with the collapse off.

The scan port hold mend now judges the scan_in links on the global routes: it gave one link a delay cell
(7.6 ps short), where on placement estimates it had found none in signoff-c2.

Not done in this run: detailed routing, the ECO stage and sign-off.
