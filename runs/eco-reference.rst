Port budgets on the routed tree in the ECO (run hr1)
====================================================

Run signoff-r1 failed sign-off's slack on one hold path, -6.8 ps at SS in both modes from ``scan_in[4]`` to
``u_lane[0].u_front_end.beat[7]``, while its ECO had reported +11.6 ps of hold at the slow corner. The
constraints give every port its budget against the register nearest the mean clock arrival. The clock tree
stage reads the constraints once the tree is built, and from there on each stage writes and reads back
constraints in which that register is fixed (``u_context_store.g_shadow[127].entry[0]``). Sign-off reads
the constraints on the routed tree and chose ``u_rate_table.g_copy[0].g_group[10].group_rates[76]``, so the
ECO repaired against a different budget than the one that was judged.

Fix
---

The ECO no longer reads the final stage's written constraints. It reads the routed parasitics first and
then the project's constraints with the tree built and the test controls free, as the clock tree stage
does, and cuts the test controls from setup again. The port budgets then follow the routed tree, and the
log names the register chosen (FLW-0998).

Trial
-----

Run hr1 repeated the ECO stage on a copy of signoff-r1's routed database, on 14 threads as in ``make
signoff``, and sign-off then ran the checks that the stage can move (``--only drc,routing,slack,electrical``,
8 cores, 1,269 s). Run signoff-r1's own stages reproduce exactly at 14 threads, so this is the ECO that a
make signoff of the change gives.

.. code-block:: text

   [INFO FLW-0998] Port budgets of clk refer to u_lane[1].u_rate_select.next_sig_rate[30]$_DFF_P_/CLK
   [INFO FLW-0960] before: slow setup WNS 7.4 TNS 0.0, hold WNS -4.2 TNS -4.2
   [INFO FLW-0967] scan_in_buffer_4: BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R for hold -4.2 ps at the slow corner
   [INFO FLW-0987] Insertion: 19 endpoints below 5 ps, 19 delay cells, hold WNS slow 11.1 fast 2.3
   [WARNING FLW-0997] ECO: the route session at twice the spacing failed (...), routing at the default spacing
   [INFO FLW-0960] after: slow setup WNS 7.4 TNS 0.0, hold WNS 11.1 TNS 0.0
   [INFO FLW-0960] after: fast setup WNS 323.1 TNS 0.0, hold WNS 2.5 TNS 0.0

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      4 of 5 items passed
         fail rules/Corner_Spacing/M3: 3: _012986_ and net170 at 12.087 145.470 um, _133661_ and
              scan_in_buffer_5_out at 100.251 83.837 um, eco_hold_net_37926 and net23632 at 23.895 148.799 um

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - signoff-r1
     - hr1
   * - hold at SS (``scan_in[4]``)
     - -6.8 ps
     - +10.4 ps
   * - hold at TT (``scan_in[4]``)
     - +1.5 ps
     - +7.8 ps
   * - hold at FF
     - +1.2 ps
     - +2.5 ps
   * - setup at SS
     - +7.4 ps
     - +7.4 ps
   * - delay cells, nets routed again
     - 10, 20
     - 19, 38
   * - routing markers
     - 0
     - 3 (corner spacing on M3)

The hold miss is closed. The ECO's reference register still differs from sign-off's, since the ECO times
two corners on the router's parasitics and sign-off three on its own extraction, but both lie near the mean
and the 5 ps insertion margin covered the difference here. The three routing markers all pair a net that the
ECO routed again with a held net, at corners, which is the known blind spot of the route session
(``runs/eco-spacing.rst``). The wider session left five M2 violations and the stage fell back to the default
spacing. ``runs/eco-drc.rst`` follows this up. The clock skew, 104.0 ps at SS, is unchanged by this trial.
